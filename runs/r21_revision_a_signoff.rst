========================================================
r21: revision A, the whole sign-off with the new bench
========================================================

The testbench's random run now draws its rate traffic from a generator of
its own seeded by ``+seed``, over a window of 4,000 cycles, and the two
surviving mutants have proofs of their own (``make mutant_proofs``). The
whole sign-off of revision A therefore ran again, on the unchanged layout of
r17, with the configuration and testbench of commit fcac2d3
(``signoff run signoff/iommu.toml -j 4 --record``), on 4 threads in about
53 minutes::

   PASS  slack        39 of 39 items passed, 836 s
   PASS  coverage     3 of 3 items passed, 887 s
   PASS  bench        15 of 15 items passed, 1291 s
   PASS  clocks       16 of 16 items passed, 2023 s
   PASS  ir           2 of 2 items passed, 2109 s
   PASS  gatesim      24 of 24 items passed, 2237 s
   PASS  drc          3 of 3 items passed, 3089 s
   PASS  mutants      2 of 2 items passed, 3125 s
   SIGNOFF PASS iommu-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals r17's but the random-bank rate, which reads 1,747 per
1,000 cycles for both listed seeds (1,752 and 1,755 before), and the wire
length as the deck counts it. runs/signoff.csv holds the new rate. Setup
+3.8 ps, hold +6.3 ps, clock skew 43.1 ps, clock slew 47.6 ps, drop 2.65%
(18.5 mV) and power 251 mW are as in r17, and the worst paths are those of
r17, section 2. Mutants 19 and 98 still count as survivors in the command's
tally (29 of 30, 19 of 20); the proofs outside it passed at this commit, and
each proof's case was rejected::

   rsp_port with head_age bit 1 inverted: proved (PASS 0 234)
   miss handler record 3 with bit 1 of the written id lost: proved (PASS 0 18)
   rsp_port with head_age bit 0 inverted: difference found, failed assertion ... step 9
   miss handler record 3 that never holds: difference found, failed assertion ... step 10
   rate band rejects tests/cases/random_rate_one_bank.sed: FIGURE random_hit_translations_per_kcycle 1000
