Slice: fourth whole sign-off run, on the frozen RTL
===================================================

The top's second sign-off run failed ``levels``: the slice's own whole run
(the third, runs/slice_signoff_3.rst) had judged an older GDS and the slice
RTL before the last RTL change (f634e3b, the assertions that wait for the
first reset). The slice that ``make`` builds on 8 threads at commit cac9b52,
on the frozen RTL, went through every check of
``signoff run signoff/eru_slice.toml -j 4 --record``, beside the top's drc run
and a CI trial. It took 47 minutes and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1018 s
   PASS  ir           2 of 2 items passed, 2144 s
   PASS  drc          3 of 3 items passed, 2573 s
           note: the deck ran on 36 of the die's 160 windows; --seed draws others
           note: 26744 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 2672 s
   PASS  mutants      2 of 2 items passed, 2789 s
   SIGNOFF PASS eru_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of the second and third runs, so runs/signoff.csv did
not change: setup slack 3.5 ps at SS, hold slack 0.2 ps, static drop 0.53%,
49.3 mW on the workload, lines and branches covered 100% and 99.6%, every
mutant caught. The top's ``levels`` check, run again alone on the top of
runs/top_signoff_2.rst, then passed (1 of 1).
