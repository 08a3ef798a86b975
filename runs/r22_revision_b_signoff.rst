========================================================
r22: revision B, the whole sign-off with the new bench
========================================================

After the testbench's change of r21, the whole sign-off of revision B ran
again on the unchanged layout of r20, with the configuration and testbench of
commit fcac2d3 (``signoff run signoff/iommu_b.toml -j 4 --record``, started at
6ba32e1, whose inputs are the same), on 4 threads in about 50 minutes::

   PASS  frozen       3 of 3 items passed, 345 s
   PASS  bench        15 of 15 items passed, 628 s
   PASS  slack        39 of 39 items passed, 631 s
   PASS  coverage     3 of 3 items passed, 636 s
   PASS  ir           2 of 2 items passed, 1580 s
   PASS  clocks       16 of 16 items passed, 1758 s
   PASS  gatesim      24 of 24 items passed, 2188 s
   PASS  drc          3 of 3 items passed, 2925 s
   PASS  mutants      2 of 2 items passed, 2948 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS iommu-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals r20's but the random-bank rate, 1,747 per 1,000 cycles,
which runs/signoff.csv now holds: setup +13.3 ps at the slow corner, hold
+6.5 ps at the fast corner, clock skew 42.9 ps and slew 47.9 ps at the
typical corner, drop 2.14% (15.0 mV, VSS), power 251 mW, 3,597 cells moved
and 7,267 nets routed again against revision A. The worst paths are those of
r20. Paths through an SRAM, power and drop are estimates, as there.
