Start modules of the 1.1 ECO
============================

These five files are modules of release 1.0 (commit 8ecddbe), byte for byte:
the engine's ring node and register access unit, and the top with its
register node and bridge. They are not part of the design. Synthesis uses
them in place of the files of the same name in ``rtl/`` to rebuild the
release 1.0 netlists, which the layout turns into the start of the 1.1 ECO,
and the slow-core bad cases run on them. The Release 1.1 ECO document,
section Start, gives the whole rebuild.
