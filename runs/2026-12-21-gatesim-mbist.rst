MBIST on the final netlists
===========================

Sign-off's gate-level simulation runs every bench run on each level's final netlist, from three random starts and
from all ones. The ``mbist`` run starts the test through the TAP, waits for done, and checks the per-macro fail map
and the operation stream. Lines from the logs of the first whole sign-off runs (seed 1; the other starts gave the
same figures)::

    rmp_bank final netlist (the top's RTL around four copies of it), +test=mbist
    FIGURE mbist_cycles 21910
    FIGURE cycles 107472
    BENCH PASS

    linosa_rmp final netlist (the bank as its RTL), +test=mbist
    FIGURE mbist_cycles 21910
    FIGURE cycles 107472
    BENCH PASS

The test takes 21,910 ``clk`` cycles against the limit of 25,000, as in the RTL run. The simulation has no cell
delays, so it shows the function of the final netlists, not their timing. Both levels' final netlists were not
simulated together in one run here; the joined runs, scan shift and MBIST, are in 2026-12-21-scan-shift.txt and
2026-12-21-joined-netlists.rst.
