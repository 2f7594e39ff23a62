#!/usr/bin/env python3
# Congestion map

import bisect
import os
import struct
import sys
import zlib

data_path = os.environ["CONGESTION_DATA"]
out_path = os.environ["CONGESTION_PICTURE"]
scale = float(os.environ.get("PICTURE_SCALE", "2"))


def fail(message):
    sys.exit("congestion: FAIL " + message)


# Read the die, the blocks and every layer's gcells
die = None
grid_x = grid_y = None
blocks = []
layers = []
cells = {}
for number, line in enumerate(open(data_path), 1):
    words = line.split()
    if not words:
        continue
    if words[0] == "die":
        die = [float(value) for value in words[1:5]]
    elif words[0] == "grid_x":
        grid_x = [float(value) for value in words[1:]]
    elif words[0] == "grid_y":
        grid_y = [float(value) for value in words[1:]]
    elif words[0] == "block":
        blocks.append((words[1], words[2], *[float(value) for value in words[3:7]]))
    elif words[0] == "layer":
        layers.append(words[1])
        cells[words[1]] = []
    elif words[0] == "row" and words[1] in cells and int(words[2]) == len(cells[words[1]]):
        cells[words[1]].append([tuple(int(value) for value in item.split(":")) for item in words[3:]])
    else:
        fail("cannot read line %d of %s" % (number, data_path))
if die is None or not grid_x or not grid_y or not layers:
    fail("%s lacks the die, the grid or the layers" % data_path)
columns, rows = len(grid_x), len(grid_y)
for layer in layers:
    if len(cells[layer]) != rows or any(len(row) != columns for row in cells[layer]):
        fail("layer %s of %s is not %d x %d gcells" % (layer, data_path, columns, rows))

# Split each gcell's usage into wires and free tracks
# The capacity is the stage's own. In a few gcells the route without nets
# sees another capacity, so the stage's usage can fall below the blockage
# there, and the wires are then counted as none.
totals = {layer: [0, 0] for layer in layers}
clamped = 0
worst = [[None] * columns for _ in range(rows)]
summed = [[None] * columns for _ in range(rows)]
for y in range(rows):
    for x in range(columns):
        wires_sum = free_sum = 0
        for layer in layers:
            capacity, usage, blockage = cells[layer][y][x]
            wires = usage - blockage
            if wires < 0:
                clamped += 1
                wires = 0
            free = max(0, capacity - blockage)
            totals[layer][0] += free
            totals[layer][1] += wires
            wires_sum += wires
            free_sum += free
            if free > 0:
                ratio = wires / free
            elif wires > 0:
                ratio = float("inf")
            else:
                continue
            if worst[y][x] is None or ratio > worst[y][x][0]:
                worst[y][x] = (ratio, layer, wires, free)
        if free_sum > 0:
            summed[y][x] = wires_sum / free_sum
        elif wires_sum > 0:
            summed[y][x] = float("inf")


# Name the block over a point, if any
def block_at(px, py):
    for name, master, x0, y0, x1, y1 in blocks:
        if x0 <= px < x1 and y0 <= py < y1:
            return name
    return None


# Find the far edge and the centre of a gcell
def bound(index, lines, end):
    return lines[index + 1] if index + 1 < len(lines) else end


def centre(x, y):
    return (grid_x[x] + bound(x, grid_x, die[2])) / 2, (grid_y[y] + bound(y, grid_y, die[3])) / 2


# Count the gcells with free tracks, above 80%, full and over full
groups = {"all": [0, 0, 0, 0], "over blocks": [0, 0, 0, 0], "between blocks": [0, 0, 0, 0]}
summed_counts = [0, 0, 0, 0]
peak = None
for y in range(rows):
    for x in range(columns):
        if worst[y][x] is None:
            continue
        ratio = worst[y][x][0]
        group = "over blocks" if block_at(*centre(x, y)) else "between blocks"
        for counts, value in ((groups["all"], ratio), (groups[group], ratio), (summed_counts, summed[y][x])):
            counts[0] += 1
            counts[1] += value > 0.8
            counts[2] += value >= 1.0
            counts[3] += value > 1.0
        # Break ties between full gcells by their count of wires
        if peak is None or (ratio, worst[y][x][2]) > (peak[0][0], peak[0][2]):
            peak = (worst[y][x], x, y)
if peak is None:
    fail("no gcell of %s has a free track" % data_path)

# Report the figures
for layer in layers:
    free, wires = totals[layer]
    print("congestion: %s %d free tracks, %d used (%.1f%%)" % (layer, free, wires, 100.0 * wires / free if free else 0.0))
print("congestion: %d gcells, %d with no free track on any layer" % (columns * rows, columns * rows - groups["all"][0]))
if clamped:
    print("congestion: %d layer gcells used less than their blockage, counted as empty" % clamped)
for name, counts in [("fullest layer (" + group + ")", counts) for group, counts in groups.items()] + [("layers summed (all)", summed_counts)]:
    count, above_80, full, over = counts
    if count:
        print("congestion: %s: %d gcells, %.2f%% above 80%%, %.2f%% at 100%% or more, %.3f%% above 100%%" %
              (name, count, 100.0 * above_80 / count, 100.0 * full / count, 100.0 * over / count))
(ratio, layer, wires, free), peak_x, peak_y = peak
where = block_at(*centre(peak_x, peak_y)) or "between blocks"
print("congestion: worst gcell (%.2f, %.2f) to (%.2f, %.2f) um, %s, %s %d wires on %d free tracks (%s)" %
      (grid_x[peak_x], grid_y[peak_y], bound(peak_x, grid_x, die[2]), bound(peak_y, grid_y, die[3]), where, layer, wires, free,
       "%.0f%%" % (100.0 * ratio) if free else "no free track"))


# Colour a ratio from white through yellow and orange to red, purple above 100%
stops = [(0.0, (250, 250, 250)), (0.5, (255, 225, 110)), (0.8, (245, 140, 40)), (1.0, (205, 30, 30))]


def colour_of(item):
    if item is None:
        return (200, 200, 200)
    ratio = item[0]
    if ratio > 1.0:
        return (110, 0, 120)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# Paint each pixel with the colour of its gcell
width = int((die[2] - die[0]) * scale) + 1
height = int((die[3] - die[1]) * scale) + 1
column_of = [min(columns - 1, max(0, bisect.bisect_right(grid_x, die[0] + (column + 0.5) / scale) - 1)) for column in range(width)]
row_of = [min(rows - 1, max(0, bisect.bisect_right(grid_y, die[1] + (row + 0.5) / scale) - 1)) for row in range(height)]
colours = [[colour_of(item) for item in line] for line in worst]
pixels = [[colours[row_of[height - 1 - line]][column] for column in column_of] for line in range(height)]


# Draw a box outline given in microns
def outline(x0, y0, x1, y1, colour):
    left = max(0, min(width - 1, int((x0 - die[0]) * scale)))
    right = max(0, min(width - 1, int((x1 - die[0]) * scale)))
    bottom = max(0, min(height - 1, int((y0 - die[1]) * scale)))
    top = max(0, min(height - 1, int((y1 - die[1]) * scale)))
    for column in range(left, right + 1):
        pixels[height - 1 - bottom][column] = pixels[height - 1 - top][column] = colour
    for row in range(bottom, top + 1):
        pixels[height - 1 - row][left] = pixels[height - 1 - row][right] = colour


# Outline the blocks, the die and the worst gcell
for name, master, x0, y0, x1, y1 in blocks:
    outline(x0, y0, x1, y1, (0, 0, 0))
outline(die[0], die[1], die[2], die[3], (0, 0, 0))
margin = 2.0
outline(grid_x[peak_x] - margin, grid_y[peak_y] - margin, bound(peak_x, grid_x, die[2]) + margin, bound(peak_y, grid_y, die[3]) + margin, (0, 90, 200))

# Write the PNG
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(out_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"tEXt", b"Comment\x00generated by flow/congestion_map.py"))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print("congestion: wrote %s, %d x %d pixels, %d x %d gcells" % (out_path, width, height, columns, rows))
