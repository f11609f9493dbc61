Filter tap count
================

The plan sets ``FILTER_TAPS`` from the first synthesis of the whole RTL, to come
nearest 50,000 cells. We synthesized the block at every setting from 9 to 13
with the same script, grade and constraints (``make synth`` with the tap count
as the script's fourth argument), at commit ``d73a724``.

========= ========= ========== ========== ============ =============
taps      cells     registers  area um2   filter cells worst slack
========= ========= ========== ========== ============ =============
9         105,141   27,054     25,046     22,100       -12 ps
10        107,575   27,646     25,413     24,100       -43 ps
11        109,720   28,004     25,720     26,300       -45 ps
12        111,786   28,414     26,007     28,500       -52 ps
13        113,158   28,717     26,281     30,500       -72 ps
========= ========= ========== ========== ============ =============

Area includes the eleven macros (8,788 um2). Slack is the synthesis estimate
at SS with ideal clocks, before placement. The filter column is the filter's
top plus its taps (about 1,620 cells a tap).

In the first study every setting was more than twice the estimate of 50,000 cells. The filter is
not the cause: the normals unit alone has 60,000 cells against its estimate of
16,000 (three 32 x 32 squares for the 64-bit squared length, six 16 x 16 cross
products, four 24 x 16 back-projections and the delay lines matched to the
shared unit, all cut every two adder levels), and the filter has 22,000 to
30,500 against 17,000.

The normals unit was then reworked (plan, section Normals arithmetic), and we
synthesized every setting again at commit ``740a519``:

========= ========= ========== ========== ============ ============= =============
taps      cells     registers  area um2   filter cells normals cells worst slack
========= ========= ========== ========== ============ ============= =============
9         74,101    19,376     20,385     22,150       29,039        -57 ps
10        76,129    19,968     20,750     24,080       29,034        -1 ps
11        78,199    20,326     21,052     26,790       28,899        -33 ps
12        80,043    20,736     21,342     27,740       28,919        -21 ps
13        82,623    21,039     21,655     30,120       29,319        -15 ps
========= ========= ========== ========== ============ ============= =============

The worst synthesis slack moves between settings because it sits in the
window's row queue, not in the taps, and placement repairs it.

By the plan's rule the block is built with 9 taps, the setting nearest 50,000
cells. A pixel then takes three cycles in the filter and a pair six, so the
workload measures about 3,000 cycles per kilopixel instead of about 2,460 at
13 taps. The specification's limit of 2,500 assumes 13 taps and is listed as
open in ``signoff/pending``. The RTL keeps every setting from 9 to 13. The
13-tap schedule (four- and five-cycle periods and the switch pause) is
simulated by the nine testbench runs at 13 taps (``make sim-all-13``), which
CI runs. There are no unit benches of the window or the filter.
