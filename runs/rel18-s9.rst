Run rel18-s9: make signoff of release 1.4, signed off
=====================================================

Run rel18-s9 is ``make signoff`` (8 threads) in a clean clone of commit
ce7723b, whose build inputs are those of run *rel17-s9* (e6405ab) and whose
pending list is empty. It ran without a stop in 1 h 45 min (6,320 s), every own check
passed, and the sign-off and ``--release`` on its database each gave
SIGNOFF PASS.

The layout is that of rel17-s9. The clock tree's, the repair passes' and the
ECO's lines read the same, the router went through the same violation counts
(18,815, 2,548, 1,696, 48, 3, 3 and 0), and the final DEF equals rel17-s9's
once the names of the delay cells of ``hold_mend.tcl`` are masked. Those names take ``[clock clicks]``, so they
differ from run to run, and so do the databases' checksums. The picture and
the figures of rel17-s9 stand for this run.

Sign-off
--------

::

   SIGNOFF PASS pws: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/pws.toml --release`` on the same database (own
``--out``, 785 s)::

   SIGNOFF PASS pws: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks passed: four-state, SLVT 6.51% (3,786 of 58,173 cells), latencies
9/5/3/5/4 cycles on the RTL and 9/5/4 on the final netlist, scan shift (12
chains, 1,340 cycles, no wrong bit), bus plan, the runs at ``SLOTS`` = 24,
clock report, views and LEF pin order.
