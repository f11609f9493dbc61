Runs
====

Placement-stage runs at SS (0.63 V, 100 C), func mode, ideal clocks, with the grade's derates
(cells 0.95/1.08, nets 0.95/1.05, SRAMs a further 10%), 28 ps setup and 8 ps hold uncertainty,
and scan flops in place. Hold is read with ideal clocks and is repaired after the clock tree, so
it is listed only as a reading. Figures that rest on the SRAMs' typical-only timing are
estimates.

From the clock tree on, WNS is at SS and hold at FF with propagated clocks: on placement
estimates after the tree, and on the router's extraction after routing and the ECO round. From
``closure_flow_1`` on, the flow's extraction prices vias as sign-off does, and hold at FF
includes the fast corner's clock aging.
Runs from ``final_1`` on were rebuilt from synthesis after the RTL changes of that hour.

=================== ================ ========= ======== ========= ========= ===== ============ =========================
Run                 Stage reached    WNS (ps)  TNS (ps) Hold (ps) Overflow  DRC   Area (um2)   Record
=================== ================ ========= ======== ========= ========= ===== ============ =========================
first_grid          floorplan        n/a       n/a      n/a       n/a       n/a   n/a          ``power_grid_m7.rst``
first_placement     placement        +0.3      0.0      -9.1      0.100     n/a   31,349       ``first_placement.rst``
placement_2         placement        -2.3      -2.3     -3.2      0.100     n/a   31,485       ``first_placement.rst``
cts_one_buffer      clock tree       +16.7     0.0      +10.0     n/a       n/a   n/a          ``clock_tree.rst``
cts_chain           clock tree       +27.4     0.0      +10.0     n/a       n/a   n/a          ``clock_tree.rst``
route_first         routing          +32.2     0.0      +9.9      0         0     n/a          ``routing.rst``
route_ranges        final            +31.2     0.0      +15.1     0         0     n/a          ``routing.rst``
final_1             sign-off         +26.2     0.0      +15.5     0         0     24,706       ``signoff_1.rst``
final_2             sign-off         +31.5     0.0      +13.2     0         0     24,808       ``signoff_2.rst``
final_3             sign-off         +37.5     0.0      +13.1     0         0     24,761       ``signoff_3.rst``
final_4             sign-off         +25.3     0.0      +14.1     0         0     24,784       ``signoff_4.rst``
closure_flow_1      final            +21.7     0.0      +15.0     0         0     n/a          ``clock_slew_hold.rst``
closure_flow_2      final            +33.0     0.0      +13.3     0         0     24,879       ``clock_slew_hold.rst``
final_5             sign-off         +35.3     0.0      +13.2     0         0     24,879       ``signoff_5.rst``
final_6             sign-off         +35.3     0.0      +13.2     0         0     24,879       ``signoff_6.rst``
closure_flow_3      ECO              +25.5     0.0      +14.3     0         0     n/a          ``clock_slew_hold.rst``
closure_flow_4      final            +21.6     0.0      +15.6     0         0     24,977       ``clock_slew_hold.rst``
final_7             sign-off         +24.6     0.0      +14.7     0         0     24,977       ``signoff_7.rst``
release_1           sign-off         +24.6     0.0      +14.7     0         0     24,977       ``release_1_0.rst``
release_1_1         sign-off         +24.6     0.0      +14.7     0         0     24,977       ``release_1_1.rst``
=================== ================ ========= ======== ========= ========= ===== ============ =========================

Area counts every standard cell and the eleven macros (8,788 um2) in the placed netlist, and
from ``final_1`` on in the final netlist, without fill and taps. Sign-off read +31.4 ps of setup
and +15.3 ps of hold on ``final_1``.

13-tap speed grade
------------------

The same conditions, on the ``keila_dnp_13taps`` level. Area counts the cells and macros of
the placed netlist, and of the final netlist for the sign-off runs.

=================== ================ ========= ======== ========= ========= ===== ============ =========================
Run                 Stage reached    WNS (ps)  TNS (ps) Hold (ps) Overflow  DRC   Area (um2)   Record
=================== ================ ========= ======== ========= ========= ===== ============ =========================
taps13_place_1      placement        -67.1     -125.0   -9.1      n/a       n/a   25,508       ``taps13_placement.rst``
taps13_place_2      placement        +11.0     0.0      -7.7      n/a       n/a   25,496       ``taps13_placement.rst``
taps13_flow_1       final            +40.6     0.0      +15.1     0         0     26,731       ``taps13_placement.rst``
taps13_signoff_1    sign-off, cut    +43.2     0.0      +14.6     0         n/a   26,731       ``taps13_power_grid.rst``
taps13_flow_2       final            +21.1     0.0      +15.4     0         0     n/a          ``taps13_rate.rst``
taps13_signoff_2    sign-off, cut    n/a       n/a      n/a       0         n/a   n/a          ``taps13_power_grid.rst``
taps13_flow_3       final            +21.2     0.0      +15.3     0         0     26,637       ``taps13_power_grid.rst``
taps13_signoff_3    sign-off         +22.4     0.0      +14.9     0         0     26,637       ``taps13_power_grid.rst``
taps13_place_4      placement        +9.8      0.0      -2.8      n/a       n/a   25,558       ``release_1_1.rst``
taps13_flow_4       final            +12.5     0.0      +15.1     0         0     26,547       ``release_1_1.rst``
release_1_1_13      sign-off         +16.9     0.0      +13.7     0         0     26,547       ``release_1_1.rst``
=================== ================ ========= ======== ========= ========= ===== ============ =========================

``taps13_flow_2`` is built from the RTL with the drain's third skid entry,
``taps13_flow_3`` adds the 13-tap M8 strap offset, and ``taps13_flow_4`` turns the seed table
east, which the floorplan check asked for. ``release_1_1_13`` is the 13-tap level of the release
1.1 run, whose layout is byte-identical to ``taps13_flow_4``. Both sign-off runs marked as cut were
stopped when the RTL or the grid changed under them. The first had passed every check it had
reached, IR drop among them at 2.46% on ``VDD``.

Release 1.2: register clock gating
----------------------------------

The same conditions, on both levels, from the RTL with bank clock gates. Area counts the cells
and macros of the final netlist. ``release_1_2_record`` is the whole sign-off run that recorded
the figures of release 1.2.

=================== ================ ========= ======== ========= ========= ===== ============ =========================
Run                 Stage reached    WNS (ps)  TNS (ps) Hold (ps) Overflow  DRC   Area (um2)   Record
=================== ================ ========= ======== ========= ========= ===== ============ =========================
gating_flow_1       final, 9 taps    +22.0     0.0      +9.6      0         0     n/a          ``register_gating.rst``
gating_flow_1_13    final, 13 taps   +16.1     0.0      +10.1     0         0     n/a          ``register_gating.rst``
gating_flow_2       final, 9 taps    +18.7     0.0      +9.2      0         0     n/a          ``register_gating.rst``
gating_flow_2_13    final, 13 taps   +37.3     0.0      +9.8      0         0     n/a          ``register_gating.rst``
gating_flow_3       final, 9 taps    +13.2     0.0      +9.9      0         0     25,101       ``register_gating.rst``
gating_flow_3_13    final, 13 taps   +29.6     0.0      +10.0     0         0     27,005       ``register_gating.rst``
release_1_2_record  sign-off         +17.6     0.0      +9.2      0         0     25,101       ``release_1_2.rst``
release_1_2_rec_13  sign-off, 13     +35.1     0.0      +8.7      0         0     27,005       ``release_1_2.rst``
release_1_2         sign-off         +17.6     0.0      +9.2      0         0     25,101       ``release_1_2.rst``
release_1_2_13      sign-off, 13     +35.1     0.0      +8.7      0         0     27,005       ``release_1_2.rst``
=================== ================ ========= ======== ========= ========= ===== ============ =========================

``gating_flow_1`` failed the floorplan check on the orientation of one tile macro in each
grade, and ``gating_flow_2`` moved the macros' read registers to their pins. ``gating_flow_3``
is built from the RTL whose normals delay lines are packed arrays, and the record run signs it
off. ``release_1_2`` is the clean-checkout run that declared release 1.2, with layouts
byte-identical to the record run's.

Release 1.3: tile ring at 13 taps
---------------------------------

The same conditions, from the RTL with ring-addressed tile buffers at 13 taps. The 9-tap
synthesized netlist and final DEF are byte-identical to release 1.2's, so its rows repeat
release 1.2's figures. ``ring_flow_13`` is the first layout of the ring RTL, and the record
run signed it off unchanged.

=================== ================ ========= ======== ========= ========= ===== ============ =========================
Run                 Stage reached    WNS (ps)  TNS (ps) Hold (ps) Overflow  DRC   Area (um2)   Record
=================== ================ ========= ======== ========= ========= ===== ============ =========================
ring_flow_13        final, 13 taps   +19.8     0.0      +9.5      0         0     n/a          ``taps13_ring.rst``
release_1_3_record  sign-off         +17.6     0.0      +9.2      0         0     25,101       ``release_1_3.rst``
release_1_3_rec_13  sign-off, 13     +23.7     0.0      +9.2      0         0     27,321       ``release_1_3.rst``
release_1_3         sign-off         +17.6     0.0      +9.2      0         0     25,101       ``release_1_3.rst``
release_1_3_13      sign-off, 13     +23.7     0.0      +9.2      0         0     27,321       ``release_1_3.rst``
=================== ================ ========= ======== ========= ========= ===== ============ =========================

``release_1_3_record`` ran the 9-tap level at commit ``2e406ed``, and ``release_1_3_rec_13`` the
13-tap level at ``3f38417`` after a full disk had stopped the first attempt. Both commits hold
the same RTL, flow and bench. ``release_1_3`` is the clean-checkout run of ``41bc2de`` that
declared release 1.3, with layouts byte-identical to the record run's.

Release 1.4: hold and clock-tree recovery
-----------------------------------------

The same conditions, on both levels, with the RTL of release 1.3 and the recovery flow. WNS and
hold of the flows are those of the ECO round's extraction, and the tree-stage rows give the tree
stage's placement estimates. Area counts the standard cells and the macros of the final
netlist. ``recovery_before`` is release 1.3 rebuilt from ``41bc2de``, whose final DEFs equal the
release's.

============================ ================ ========= ======== ========= ========= ===== ============ =========================
Run                          Stage reached    WNS (ps)  TNS (ps) Hold (ps) Overflow  DRC   Area (um2)   Record
============================ ================ ========= ======== ========= ========= ===== ============ =========================
recovery_before              final            +17.6     0.0      +9.2      0         0     25,101       ``hold_recovery.rst``
recovery_before_13           final, 13 taps   +23.7     0.0      +9.2      0         0     27,321       ``hold_recovery.rst``
recovery_flow_1              final            +38.8     0.0      +13.7     0         0     n/a          ``hold_recovery.rst``
recovery_flow_1_13           final, 13 taps   +55.9     0.0      +14.9     0         0     n/a          ``hold_recovery.rst``
recovery_flow_2              clock tree       +17.1     0.0      +10.0     n/a       n/a   n/a          ``hold_recovery.rst``
delay_line_trial             clock tree       n/a       n/a      n/a       n/a       n/a   n/a          ``hold_recovery.rst``
recovery_flow_3              final            +22.6     0.0      +13.3     0         0     n/a          ``hold_recovery.rst``
recovery_flow_3_13           final, 13 taps   +16.0     0.0      +13.8     0         0     n/a          ``hold_recovery.rst``
recovery_flow_4              final            +19.0     0.0      +14.0     0         0     24,449       ``hold_recovery.rst``
recovery_flow_4_13           final, 13 taps   +20.9     0.0      +14.0     0         0     26,381       ``hold_recovery.rst``
release_1_4_record           sign-off         +23.3     0.0      +12.4     0         0     24,449       ``hold_recovery.rst``
release_1_4_rec_13           sign-off, 13     +24.7     0.0      +13.3     0         0     26,381       ``hold_recovery.rst``
release_1_4_try_1            sign-off         +23.3     0.0      +12.4     0         0     24,449       ``release_1_4.rst``
release_1_4_try_1_13         sign-off, 13     +24.7     0.0      +13.3     0         0     26,381       ``release_1_4.rst``
release_1_4_try_2            sign-off         +23.3     0.0      +12.4     0         0     24,449       ``release_1_4.rst``
release_1_4_try_2_13         sign-off, 13     +24.7     0.0      +13.3     0         0     26,381       ``release_1_4.rst``
power_trial_latches          final            +24.6     0.0      +13.6     0         0     n/a          ``hold_recovery.rst``
power_trial_copies           final            +56.7     0.0      +14.0     0         0     n/a          ``hold_recovery.rst``
power_trial_recovery         final            +14.3     0.0      +13.5     0         0     n/a          ``hold_recovery.rst``
power_trial_copies_recovery  final            +9.7      0.0      +12.2     0         0     n/a          ``hold_recovery.rst``
recovery_flow_5              final            +19.5     0.0      +13.6     0         0     24,241       ``hold_recovery.rst``
recovery_flow_5_13           final, 13 taps   +16.8     0.0      +14.0     0         0     26,281       ``hold_recovery.rst``
release_1_4_record_2         sign-off         +24.4     0.0      +11.4     0         0     24,241       ``release_1_4.rst``
release_1_4_rec_2_13         sign-off, 13     +20.7     0.0      +13.8     0         0     26,281       ``release_1_4.rst``
release_1_4                  sign-off         +24.4     0.0      +11.4     0         0     24,241       ``release_1_4.rst``
release_1_4_13               sign-off, 13     +20.7     0.0      +13.8     0         0     26,281       ``release_1_4.rst``
delay_line_trial_2           clock tree       n/a       n/a      n/a       n/a       n/a   n/a          ``hold_recovery.rst``
power_trial_free_tree        clock tree       -122.0    -25390.3 +6.3      n/a       n/a   n/a          ``hold_recovery.rst``
lvt_tree                     final            +14.1     0.0      +13.7     0         0     24,239       ``hold_recovery.rst``
lvt_tree_13                  final, 13 taps   +18.5     0.0      +14.0     0         0     26,068       ``hold_recovery.rst``
cluster_40                   final            +29.2     0.0      +14.9     0         0     24,248       ``hold_recovery.rst``
cluster_40_13                final, 13 taps   +20.7     0.0      +13.9     0         0     26,077       ``hold_recovery.rst``
release_1_4_1_record         sign-off         +32.1     0.0      +13.4     0         0     24,239       ``release_1_4_1.rst``
release_1_4_1_rec_13         sign-off, 13     +20.6     0.0      +13.2     0         0     26,068       ``release_1_4_1.rst``
release_1_4_1                sign-off         +32.1     0.0      +13.4     0         0     24,239       ``release_1_4_1.rst``
release_1_4_1_13             sign-off, 13     +20.6     0.0      +13.2     0         0     26,068       ``release_1_4_1.rst``
release_1_5_record           sign-off         +29.4     0.0      +14.0     0         0     24,230       ``release_1_5.rst``
release_1_5_rec_13           sign-off, 13     +18.1     0.0      +11.9     0         0     25,975       ``release_1_5.rst``
release_1_5                  sign-off         +29.4     0.0      +14.0     0         0     24,230       ``release_1_5.rst``
release_1_5_13               sign-off, 13     +18.1     0.0      +11.9     0         0     25,975       ``release_1_5.rst``
============================ ================ ========= ======== ========= ========= ===== ============ =========================

``release_1_4_record`` ran both levels side by side at commit ``f0e5349`` on the
``recovery_flow_4`` layouts. The recovery_before hold and WNS are release 1.3's sign-off figures.
``release_1_4_try_1`` is the clean-checkout run of ``77d4c45``, whose sign-off command passed in
both levels and whose own checks were stopped, and ``release_1_4_try_2`` the clean-checkout run
of ``2973407`` on the same layouts, stopped in its own checks once ``recovery_flow_5`` was taken
(``release_1_4.rst``). The power trials and ``recovery_flow_5`` are described in
``hold_recovery.rst``, section Power attack; their WNS and hold are the ECO stage's.
``release_1_4_record_2`` ran both levels side by side at commit ``5ef3289`` on the
``recovery_flow_5`` layouts.
``release_1_4`` is the clean-checkout run of ``2eb7b7c`` on which release 1.4 is declared.
``delay_line_trial_2`` reran the delay-line trial with the bank power at ``6e5bd25``. The tree
trials (``hold_recovery.rst``, section Tree attack) started from release 1.4's placements:
``power_trial_free_tree`` stopped after the tree stage, whose WNS, TNS and hold it gives, and the
others ran to the ECO stage, whose figures they give. ``lvt_tree`` is ``recovery_flow_6``.
``release_1_4_1_record`` ran both levels side by side at commit ``117d74a`` on the
``recovery_flow_6`` layouts, which are byte-identical to the ``lvt_tree`` trials'.
``release_1_4_1`` is the clean-checkout run of ``11ad36a`` on which release 1.4.1 is declared.
``release_1_5_record`` ran both levels side by side in a clone of commit ``0978286``, on layouts
rebuilt from synthesis for the release 1.5 RTL.
``release_1_5`` is the clean-checkout run of ``8af6671`` on which release 1.5 is declared.
