Start modules of the 1.1 ECO
============================

These two files are the engine's ring node and register access unit as
release 1.0 has them (commit 8ecddbe), byte for byte. They are not part of
the design. The build uses them in place of ``rtl/tmu_engine_ring.v`` and
``rtl/tmu_engine_access.v`` to rebuild the release 1.0 engine, which is the
start database of the 1.1 ECO, and the slow-core sweep runs on them as its
bad case. See doc/eco.rst.
