# Engine self-check firmware

# Every request runs these checks before the matching program of the
# production firmware. A wrong result branches to fail, whose illegal
# instruction traps, so the request returns an error event instead of its
# normal one.

# Write every register and read it back through both register-file ports
# Port A reads rs1 and port B reads rs2, so the copies alternate between
# them and the ring of compares reads each register once through each.
registers:
    lui         x1, 0xA5C36
    addi        x1, x1, -1476       # 0xA5C35A3C
    addi        x2, x1, 0
    or          x3, x0, x2
    addi        x4, x3, 0
    or          x5, x0, x4
    addi        x6, x5, 0
    or          x7, x0, x6
    addi        x8, x7, 0
    or          x9, x0, x8
    addi        x10, x9, 0
    or          x11, x0, x10
    addi        x12, x11, 0
    or          x13, x0, x12
    addi        x14, x13, 0
    or          x15, x0, x14
    bne         x1, x2, fail
    bne         x2, x3, fail
    bne         x3, x4, fail
    bne         x4, x5, fail
    bne         x5, x6, fail
    bne         x6, x7, fail
    bne         x7, x8, fail
    bne         x8, x9, fail
    bne         x9, x10, fail
    bne         x10, x11, fail
    bne         x11, x12, fail
    bne         x12, x13, fail
    bne         x13, x14, fail
    bne         x14, x15, fail
    bne         x15, x1, fail

# Check that x0 ignores writes, also in the half word it shares with x1
    addi        x0, x15, 1
    bne         x0, x0, fail
    bne         x1, x15, fail

# Take each branch both ways, with operands that tell signed from unsigned
branches:
    lui         x2, 0x80000         # 0x80000000
    addi        x3, x0, 1
    addi        x4, x3, 0
    beq         x3, x4, beq_taken
    jal         x0, fail
beq_taken:
    beq         x2, x3, fail
    bne         x2, x3, bne_taken
    jal         x0, fail
bne_taken:
    bne         x3, x4, fail
    blt         x2, x3, blt_taken
    jal         x0, fail
blt_taken:
    blt         x3, x2, fail
    blt         x3, x4, fail
    bge         x3, x2, bge_taken
    jal         x0, fail
bge_taken:
    bge         x4, x3, bge_equal
    jal         x0, fail
bge_equal:
    bge         x2, x3, fail
    bltu        x3, x2, bltu_taken
    jal         x0, fail
bltu_taken:
    bltu        x2, x3, fail
    bltu        x4, x3, fail
    bgeu        x2, x3, bgeu_taken
    jal         x0, fail
bgeu_taken:
    bgeu        x3, x4, bgeu_equal
    jal         x0, fail
bgeu_equal:
    bgeu        x3, x2, fail

# Count down with a backward branch
    addi        x5, x0, 3
count_down:
    addi        x5, x5, -1
    bne         x5, x0, count_down
    addi        x6, x0, 0
    bne         x5, x6, fail

# Operands for the arithmetic
# Each operation runs on operand pairs whose results hold every bit at 0 in
# one pair and at 1 in another. The results of a group are summed and the sum
# is compared once, because a stuck result bit moves every sum the same way.
operands:
    lui         x1, 0x0F0F1
    addi        x1, x1, -241        # A 0x0F0F0F0F
    lui         x2, 0x55555
    addi        x2, x2, 0x555       # B 0x55555555
    xori        x3, x1, -1          # C 0xF0F0F0F0
    xori        x4, x2, -1          # D 0xAAAAAAAA
    addi        x15, x0, 1

# Check and, or and xor over the four pairings
logic:
    and         x5, x1, x2
    and         x6, x3, x2
    and         x7, x1, x4
    and         x8, x3, x4
    or          x9, x1, x2
    or          x10, x3, x2
    or          x11, x1, x4
    or          x12, x3, x4
    xor         x13, x1, x2
    xor         x14, x3, x2
    add         x5, x5, x6
    add         x5, x5, x7
    add         x5, x5, x8
    addi        x6, x0, -1
    bne         x5, x6, fail
    add         x13, x13, x14
    bne         x13, x6, fail
    add         x9, x9, x10
    add         x9, x9, x11
    add         x9, x9, x12
    addi        x10, x0, -3         # 0xFFFFFFFD
    bne         x9, x10, fail

# Check the immediate forms of the logic
    andi        x5, x1, 0x5AA
    andi        x6, x3, -1451
    ori         x7, x1, 0x5AA
    ori         x8, x3, -1451
    xori        x9, x1, 0x5AA
    xori        x10, x3, -1451
    add         x5, x5, x6
    add         x5, x5, x7
    add         x5, x5, x8
    add         x5, x5, x9
    add         x5, x5, x10
    lui         x6, 0x1E1E1
    addi        x6, x6, 1352        # 0x1E1E1548
    bne         x5, x6, fail

# Check add and subtract, with carries and borrows through every bit
arithmetic:
    add         x5, x1, x3
    add         x6, x5, x15
    addi        x7, x5, 1
    addi        x8, x1, -1
    sub         x9, x0, x15
    sub         x10, x2, x2
    sub         x11, x2, x1
    sub         x12, x1, x2
    addi        x13, x0, -1
    bne         x5, x13, fail
    bne         x6, x0, fail
    bne         x7, x0, fail
    bne         x9, x13, fail
    bne         x10, x0, fail
    add         x8, x8, x11
    add         x8, x8, x12
    lui         x14, 0x0F0F1
    addi        x14, x14, -242      # 0x0F0F0F0E
    bne         x8, x14, fail

# Check shifts by every amount bit, logical and arithmetic
shifts:
    addi        x14, x0, 4
    sll         x5, x1, x14
    sll         x6, x1, x0
    srl         x7, x3, x14
    srl         x8, x3, x0
    sra         x9, x3, x14
    sra         x10, x1, x14
    add         x5, x5, x6
    add         x5, x5, x7
    add         x5, x5, x8
    add         x5, x5, x9
    add         x5, x5, x10
    addi        x6, x0, -3          # 0xFFFFFFFD
    bne         x5, x6, fail
    slli        x5, x2, 1
    slli        x6, x15, 31
    srli        x7, x6, 31
    srli        x8, x4, 16
    srai        x9, x6, 31
    srai        x10, x4, 8
    srai        x11, x2, 2
    addi        x14, x0, 18
    sll         x12, x4, x14
    add         x5, x5, x6
    add         x5, x5, x7
    add         x5, x5, x8
    add         x5, x5, x9
    add         x5, x5, x10
    add         x5, x5, x11
    add         x5, x5, x12
    lui         x6, 0xEA535
    addi        x6, x6, 0x553       # 0xEA535553
    bne         x5, x6, fail

# Check the compares, signed against unsigned
compares:
    slt         x5, x2, x3
    slt         x6, x3, x2
    sltu        x7, x2, x3
    sltu        x8, x3, x2
    slti        x9, x3, -1
    sltiu       x10, x3, -1
    slti        x11, x2, 0
    sltiu       x12, x4, 0
    add         x5, x5, x5
    add         x5, x5, x6
    add         x5, x5, x5
    add         x5, x5, x7
    add         x5, x5, x5
    add         x5, x5, x8
    add         x5, x5, x5
    add         x5, x5, x9
    add         x5, x5, x5
    add         x5, x5, x10
    add         x5, x5, x5
    add         x5, x5, x11
    add         x5, x5, x5
    add         x5, x5, x12
    addi        x6, x0, 0x6C
    bne         x5, x6, fail

# Check the upper immediates against values built another way
upper:
    lui         x5, 0xA5A5A
    lui         x6, 0x5A5A5
    add         x7, x5, x6
    lui         x8, 0xFFFFF
    bne         x7, x8, fail
    srli        x9, x5, 12
    lui         x10, 0xA6
    addi        x10, x10, -1446     # 0x000A5A5A
    bne         x9, x10, fail
here:
    auipc       x11, 0
    addi        x12, x0, here
    bne         x11, x12, fail
there:
    auipc       x13, 0xFFFFF
    addi        x14, x8, there
    bne         x13, x14, fail

# Jump and link, forward and back, and through registers
jumps:
    jal         x5, jump_forward
jump_return:
    jal         x0, fail
jump_back:
    addi        x7, x0, jump_return
    bne         x5, x7, fail
    addi        x8, x0, jump_register
    jalr        x9, x8, 3           # bits [1:0] of the target are ignored
jalr_return:
    jal         x0, fail
jump_forward:
    jal         x6, jump_back
jump_register:
    addi        x10, x0, jalr_return
    bne         x9, x10, fail
    addi        x11, x0, after_jumps
    jalr        x0, x11, 0
    jal         x0, fail
after_jumps:
    addi        x12, x0, jump_register
    bne         x6, x12, fail
    jal         x0, request

fail:
    .word       0x00000000          # illegal instruction

# Matching program, as in the production firmware
request:
    tm.walk     store
    tm.match    store
    tm.unlink
    sw          x0, 0x104(x0)       # done

store:
    sw          x0, 0x100(x0)       # append
    sw          x0, 0x104(x0)       # done
