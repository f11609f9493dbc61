Equivalence of the placed netlist
=================================

CI proves the placed netlist (``build/flow/3_place.v``) equal to the RTL after global placement.
The first two attempts gave no answer. One paired registers one to one and found no partner for
173,364 of them, and the other was still searching after 11 minutes on eight threads.

We found two causes. The normals unit then held 143,054 register bits in its compression rows
that nothing read, which synthesis removed, so a one-to-one pairing could never succeed. The
second attempt let registers pair freely and did pair every kept register, but it asked the
netlist to match every value of the RTL's unknowns. The tiles and normals units index three-entry
arrays (one entry per pyramid level) with two-bit indexes, and the fourth entry reads as x. No
netlist can match every value of such an x, so the search ran out of budget.

The job now lets the netlist take any value where the RTL gives x, and it stops before the proof
if the RTL has an undriven net or a z, which that setting would hide. The renamed scan flops, the
polarity of the scan masters and the SRAM macros were checked and were not causes.

============================================ ======= ========= ==========
Run on the current placed netlist            Threads Result    Wall time
============================================ ======= ========= ==========
unknowns must match every value              4       no answer 6 min 4 s
unknowns may take any value                  4       pass      15 s
same, one XOR2 changed to XNOR2 in the drain 4       fails     1 min 39 s
============================================ ======= ========= ==========

The full ``make synth place equivalence`` took 1 min 14 s at four threads (19,381 flops,
74,090 cells). On the earlier netlist of 28,637 flops the proof took 56 s.

The proof holds ``scan_en`` at 0 and removes ``scan_out``, so scan shift is left to the scan
shift simulation. Glitches on clocks and resets and the crossings between ``clk_core`` and
``clk_in`` are not checked, and stay with the crossing check and timing. The SRAM contents are
not modelled (the macros are compared at their pins). ``tools/README.rst`` gives the exact claim.
