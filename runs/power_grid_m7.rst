Power grid from M6 to the M8 and M9 mesh
========================================

The first floorplan run stopped in pdngen::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (188.8920, 135.5490) on M6 for nets: VDD, VSS
    [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 4692 cell and 11 block pins.
    [ERROR PDN-0179] Unable to repair all channels.

The grid was meant to join the M6 straps straight to the M8 straps through stacked vias, since M7
carries signals. pdngen builds no such stack on this kit, so the whole cell and macro grid was cut
off from the M9 supply pins, with and without a cut pitch on the connection.

Fix: sparse M7 straps (0.544 um wide, 21.6 um pitch, under the M9 straps) now join M6 to M8. The
M6 to M7 cuts keep a 0.078 um pitch and the M8 to M9 cuts 0.114 um, for the via spacing rules.
The straps take about 2.5% of the M7 tracks.

============================== ================= =================
Check                          Before            After
============================== ================= =================
pdngen                         PDN-0179          done
check_power_grid VDD, VSS      cut off           all shapes connected
============================== ================= =================

Not yet checked: the via spacing at sign-off's DRC and the static drop per rail, which need a
routed layout.
