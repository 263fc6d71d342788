Runs
====

One line per run that decided something. Slack figures are at SS with 5% OCV
and 27 ps setup uncertainty; before clock tree synthesis the clocks are ideal
and wires are estimated from placement. Hold is at SS on the same estimate
until the routed runs, which time hold at FF. Area is the standard-cell area
of the level (macros excluded). The record of each run tells what it showed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `first synthesis <01_first_synthesis.rst>`_
     - 7543267
     - gce_tile
     - synthesis
     - -43.1 (estimate)
     - -1,329
     - n/a
     - n/a
     - n/a
     - 1,398
   * - `first synthesis <01_first_synthesis.rst>`_
     - 7543267
     - gce_top
     - synthesis
     - -272.9 (estimate)
     - -148,833
     - n/a
     - n/a
     - n/a
     - 2,406 (own cells; 22,205 with macros)
   * - `trial placement <02_trial_placement.rst>`_
     - 7543267
     - gce_tile
     - placement
     - +41.5
     - 0
     - -6.7 (before hold repair)
     - 0
     - not routed
     - 1,587 (design area)
   * - `trial placement <02_trial_placement.rst>`_
     - 7543267
     - gce_top
     - placement
     - +68.2
     - 0
     - +157.6
     - 0
     - not routed
     - 34,483 (design area, macros included)
   * - `tile to GDS, sign-off run 3 <03_tile_signoff.rst>`_
     - f738bac
     - gce_tile
     - GDS, sign-off
     - +30.5
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 1,652
   * - `top to GDS, sign-off run 3 <04_top_signoff.rst>`_
     - 1d08b71
     - gce_top
     - GDS, sign-off
     - +34.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 3,763 (own cells)
   * - `flat checks <05_own_checks.rst>`_
     - 1d08b71
     - engine
     - flat timing of the routed levels
     - +198.0 (feed paths)
     - 0
     - +40.2 (FF, feed paths)
     - n/a
     - n/a
     - n/a
   * - `spine congestion <06_spine_congestion.rst>`_
     - 1d08b71
     - gce_top
     - global route
     - n/a
     - n/a
     - n/a
     - 900 tracks over the derated capacity, none short of tracks
     - 0 after detailed route
     - n/a
   * - `make signoff from a clean checkout <08_make_signoff.rst>`_
     - b58d0e2
     - both
     - GDS, sign-off, own checks
     - +30.5 tile, +34.3 top
     - 0
     - +11.1 tile, +12.4 top (FF)
     - none short of tracks
     - 0
     - 1,652 tile, 3,763 top
   * - `IR drop against the bump offset <09_ir_bump_offset.rst>`_
     - 1d08b71
     - gce_top
     - static IR drop at nine bump-grid offsets: 2.81% at the worst, 2.27% at the placement rule's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release 1.0 from a clean checkout <10_release.rst>`_
     - e4a5294
     - both
     - GDS, make signoff, release runs, hand-off
     - +30.5 tile, +34.3 top
     - 0
     - +11.1 tile, +12.4 top (FF)
     - none short of tracks
     - 0
     - 1,652 tile, 3,763 top
   * - `mutant survivors <11_mutant_survivors.rst>`_
     - 4de1911
     - both
     - function checks, mutant proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `power of release 1.0 by group <12_power_breakdown.rst>`_
     - e4a5294
     - both
     - power by group: 133.6 mW at the top, 23 mW of it memory clock edges without an access
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `memory clock gates <13_memory_clock_gates.rst>`_
     - ec8ef9b
     - both
     - GDS, sign-off, own checks, IR at nine offsets: 106.0 mW at the top
     - +28.0 tile, +63.0 top
     - 0
     - +11.4 tile, +12.4 top (FF)
     - none short of tracks
     - 0
     - 1,642 tile, 3,801 top
   * - `release 1.1 from a clean checkout <14_release.rst>`_
     - 5fc00fa
     - both
     - GDS, make signoff, release runs, hand-off (its SDC check fails by 1.5 ps)
     - +28.0 tile, +63.0 top
     - 0
     - +11.4 tile, +12.4 top (FF)
     - none short of tracks
     - 0
     - 1,642 tile, 3,801 top
   * - `hand-off constraints, flat timing, IR at 12.5 um steps <15_handoff_flat_ir.rst>`_
     - 7427ea7
     - both
     - hand-off SDC check equal to sign-off; flat +22.8 ps setup, +11.6 ps hold over the whole design; IR over 2.5% at 4 of 32 offsets
     - +22.8 flat (+28.0 tile, +63.0 top)
     - 0
     - +11.6 flat (FF)
     - n/a
     - n/a
     - n/a
   * - `release 1.1 from a clean checkout, second run <16_release.rst>`_
     - 7427ea7
     - both
     - GDS, make signoff, release runs, hand-off (HANDOFF PASS)
     - +28.0 tile, +63.0 top
     - 0
     - +11.4 tile, +12.4 top (FF)
     - none short of tracks
     - 0
     - 1,642 tile, 3,801 top
   * - `memory wrappers' hold registers in the random-stall run <17_memory_hold_registers.rst>`_
     - 84db0e5
     - gce_top (RTL)
     - random-stall run with memory outputs inverted between accesses: PASS; fails without the kernel and potential hold registers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `functional ECO: the saturation report <18_functional_eco.rst>`_
     - 02459ff
     - gce_top (ECO)
     - patch, layout, sign-off of the ECO (levels then passed after the tile's run was renewed), own checks
     - +43.1
     - 0
     - +12.0 (FF)
     - not reported (incremental)
     - 0
     - 3,829 top
   * - `release 1.2 from a clean checkout <19_release.rst>`_
     - 02459ff
     - both, ECO top
     - GDS, make signoff with the ECO, release runs of the tile and the ECO (SIGNOFF PASS alone; FAIL beside the tile's run), hand-off (HANDOFF PASS)
     - +28.0 tile, +43.1 top
     - 0
     - +11.4 tile, +12.0 top (FF)
     - not reported for the ECO (incremental)
     - 0
     - 1,642 tile, 3,829 top
   * - `spare cells at both levels <20_spare_cells.rst>`_
     - 6e88f00
     - both
     - final, with the tile's GDS and views; make spares; sign-off logic and timing of the tile, structure, equiv, clocks and constrained of the top (all passed)
     - +25.9 tile, +69.3 top
     - 0
     - +11.7 tile, +13.0 top (FF)
     - none short of tracks
     - 0
     - 1,682 tile, 3,965 top
   * - `full scan at the top: flops with a clear on the chains <21_full_scan.rst>`_
     - a10b595 + change
     - gce_top
     - final database (no GDS); scan shift, floorplan check and sign-off's equiv, rtl, structure, crossings, gatesim, slack and electrical pass
     - +81.0 place, +65.3 final
     - 0
     - +13.0 (FF, sign-off)
     - n/a
     - 0
     - n/a
   * - `top grid at the tiles' pins, IR at finer bump offsets <22_ir_grid.rst>`_
     - 8faa04e
     - gce_top
     - final (flow reports), IR at 35 bump offsets: none over 2.5%, 2.31% at the worst (2.69% before)
     - +58.3
     - 0
     - +13.1 (FF)
     - none on M7
     - 0
     - n/a
   * - `head of release 2.0 in the working build <23_head_signoff.rst>`_
     - 6d01e26
     - both
     - GDS, sign-off of both levels (SIGNOFF PASS), own checks (targets and capture hold fail), IR at every bump offset
     - +28.6 tile, +56.2 top
     - 0
     - +11.4 tile, +11.6 top (FF)
     - n/a
     - 0
     - 1,666 tile, 3,830 top
   * - `hold repairs: the capture mode and the delay cells <24_hold_repairs.rst>`_
     - 6831504
     - both
     - final (flow reports), four own checks: targets, flat timing, capture timing and clock report pass
     - +24.2 tile, +62.1 top
     - 0
     - +11.8 tile, +12.6 top (FF)
     - n/a
     - not run
     - 1,673 tile (design area)
   * - `release 2.0 from a clean clone <25_release.rst>`_
     - 787c282
     - both
     - GDS, sign-off of both levels with ``--release`` (SIGNOFF PASS), own checks, hand-off, IR at every bump offset
     - +27.4 tile, +59.0 top
     - 0
     - +11.5 tile, +12.3 top (FF)
     - n/a
     - 0
     - 1,658 tile, 3,811 top
   * - `metal-only ECO of release 2.1 <26_metal_eco.rst>`_
     - 458c0cd
     - gce_top (ECO)
     - spares wired and 15 nets routed again on release 2.0's routed top, whole sign-off (SIGNOFF PASS)
     - +48.5 top
     - 0
     - +12.3 top (FF)
     - n/a
     - 0
     - 3,811 top, none added
   * - `release 2.1 from a clean clone <27_release.rst>`_
     - b044029
     - both, the top as the ECO
     - GDS of both levels and the ECO, ``--release`` sign-off of the tile and the ECO (SIGNOFF PASS), own checks, ECO hand-off
     - +27.4 tile, +48.5 top
     - 0
     - +11.5 tile, +12.3 top (FF)
     - n/a
     - 0
     - 1,658 tile, 3,811 top
   * - `release 2.1's layouts at 800 ps <28_release_2_1_at_800ps.rst>`_
     - b9379ca
     - both, the top as release 2.1's ECO
     - sign-off timing at 800 ps and flat paths by class on the routed layouts, before any change
     - -61.6 tile, -40.5 top
     - -4,541 tile, -1,443 top
     - +11.5 tile, +12.3 top (FF)
     - n/a
     - n/a
     - 1,658 tile, 3,811 top
   * - `both levels synthesized for 800 ps <29_synthesis_at_800ps.rst>`_
     - b2bd7e8
     - both
     - GDS of both levels for 800 ps, sign-off timing at 800 ps (both) and 889 ps (top): every timing check passed
     - +25.1 tile, +15.2 top
     - 0
     - +11.7 tile, +12.4 top (FF)
     - n/a
     - n/a
     - 1,718 tile, about 3,960 top
   * - `release 3.0's recipe on the working build <30_recipe_at_800ps.rst>`_
     - ad7e86a
     - both
     - GDS of both levels for 800 ps, whole sign-off of the four configurations (SIGNOFF PASS each), own checks, hand-off, IR scan
     - +19.0 tile, +26.6 top (800 ps); +108.0, +115.6 (889 ps)
     - 0
     - +11.2 tile, +12.3 top (FF)
     - 0 over capacity (697 tracks over the adjusted capacity, 104% at worst)
     - 0
     - 1,708 tile, 3,793 top
   * - `release 3.0 from a clean clone <31_release.rst>`_
     - c4cc52d
     - both
     - ``make signoff`` in one run (both levels to GDS, the four sign-offs, own checks, hand-off), ``signoff run --release`` on the four configurations: SIGNOFF PASS each
     - +19.0 tile, +26.6 top (800 ps); +108.0, +115.6 (889 ps)
     - 0
     - +11.2 tile, +12.3 top (FF)
     - 0 over capacity
     - 0
     - 1,708 tile, 3,793 top
   * - `the shift of a brick's last plane, and the top's clock tree <32_shift_mend.rst>`_
     - 1ed322d, fddd902
     - both, the top laid out again
     - at 1ed322d: SIGNOFF PASS for both tile configurations, ``record`` alone failed at the top; clock-report (skew 189.1 ps) and clock-slew failed. At fddd902, on the working build: both clock checks pass, sign-off timing at 800 ps passes
     - +21.4 top (800 ps); +110.4 (889 ps)
     - 0
     - +12.1 top (FF)
     - 0 over capacity (272 tracks over the adjusted capacity at fddd902; 1,231 at 1ed322d)
     - 0
     - 1,708 tile, 3,921 top
   * - `release 3.1 from a clean clone <33_release.rst>`_
     - f6e4ae9
     - both
     - ``make signoff`` in one run (both levels to GDS, the four sign-offs, own checks, hand-off with SDC files at SS and FF), ``signoff run --release`` on the four configurations: SIGNOFF PASS each; a first run at 18a0ace failed the hand-off's SDC check alone
     - +19.0 tile, +21.4 top (800 ps); +108.0, +110.4 (889 ps)
     - 0
     - +11.2 tile, +12.1 top (FF)
     - 0 over capacity
     - 0
     - 1,708 tile, 3,921 top
