Runs
====

One row per run that reached a stage worth keeping. Slack is at the slow
corner with the specification's derates and uncertainty unless the row says
otherwise; hold is the worst hold slack over the corners that the run timed.
Each named record beside this file gives the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - lags-8/9/10
     - corr_part
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 14,634 / 16,732 / 18,294 cells
     - corr_part-lags
   * - place-1
     - corr_part
     - global and detailed placement, scan stitched, repaired
     - +0.850
     - 0
     - not timed
     - 
     - 
     - 55.0% (1,714 x 737 um die)
     - 
   * - floorplan-1
     - xcor
     - floorplan, grid, global placement
     - not timed
     - 
     - 
     - 
     - 
     - 49.0% flat over the L, top region 34.2%
     - 
   * - cts-trial
     - corr_part
     - clock tree trial, tree builder alone, not kept
     - +0.70 before repair
     - 0
     - -0.54 at SRAM A_DIN, slow
     - 
     - 
     - 
     - corr_part-sram-clock
   * - backend-1
     - corr_part
     - routed, GDS, views (buf_8 branch every 300 um)
     - +0.670 (flow, extracted)
     - 0
     - +0.09 fast (flow)
     - 0
     - 0 router
     - 321,392 um2, 55.7%
     - corr_part-backend
   * - backend-2
     - corr_part
     - whole sign-off, SIGNOFF PASS after the record (buf_16 branch every 600 um)
     - +0.775
     - 0
     - +0.131 fast
     - 0
     - 0 (590 rules)
     - 321,840 um2, 55.7%
     - corr_part-backend
   * - place-2
     - xcor
     - scan stitched, placed, repaired (interim partition views)
     - +0.842
     - 0
     - not repaired
     - 
     - 
     - 99,877 um2
     - xcor-backend
   * - final-1
     - xcor
     - filled and routed (interim partition views)
     - +1.68
     - 0
     - +0.077
     - TopMetal1 off its tracks in the corridor
     - 0 router
     - 106,019 um2
     - xcor-backend
   * - final-2
     - xcor
     - GDS merged, timing and layout sign-off pass (partition's routed views)
     - +1.934
     - 0
     - +0.083 fast
     - 0
     - 0 router; kit deck in the whole run
     - 112,585 um2
     - xcor-backend
   * - signoff-1
     - corr_part
     - whole sign-off, SIGNOFF PASS
     - +0.775
     - 0
     - +0.131
     - 0
     - 0
     - 321,840 um2, 55.7%
     - signoff-1
   * - signoff-1
     - xcor
     - whole sign-off, SIGNOFF PASS; flat timing met
     - +1.934 (flat +0.719)
     - 0
     - +0.083 (flat +0.068)
     - 0
     - 0
     - 112,585 um2
     - signoff-1
   * - closure-1
     - corr_part, xcor
     - whole sign-off of the new outline; top FAIL on antenna and load, then
       router and kit DRC faults at the partitions' pins
     - +0.875 / stopped before its report
     - 0
     - +0.095 / stopped before its report
     - 0
     - 3 router faults at the top
     - 320,071 um2 / 110,535 um2
     - closure
   * - closure-2
     - corr_part, xcor
     - whole sign-off, SIGNOFF PASS after the record; power over the streaming interval
     - +0.897 / +1.703
     - 0
     - +0.135 / +0.104 fast
     - 0
     - 0 / 0
     - 321,274 um2, 55.7% / 110,330 um2
     - closure, power
   * - release-1.0
     - corr_part, xcor
     - make signoff from a clean checkout of dbcdf46, then signoff run
       --release: SIGNOFF PASS at both levels, every own check passing
     - +0.897 / +1.705 (flat +0.595)
     - 0
     - +0.135 / +0.070 fast (flat +0.058)
     - 0
     - 0 / 0
     - 321,274 um2, 55.7% / 113,240 um2, 49.3% flat
     - closure
   * - eco1-trial
     - xcor_eco1
     - ECO stage on release 1.0's final top, whole sign-off with release
       1.0's bench: FAIL on clocks (208 ps clock slew at the new flops) and
       on every bench run (ID)
     - +1.407
     - 0
     - +0.069 fast
     - 0
     - 0
     - 115,008 um2
     - eco1
   * - release-1.1
     - corr_part, xcor, xcor_eco1
     - make signoff from a clean checkout of 71da7e2, then signoff run
       --release: SIGNOFF PASS on all three, every own check passing on both
       releases
     - +0.897 / +1.705 / +1.640 (flat +0.595)
     - 0
     - +0.135 / +0.070 / +0.069 fast (flat +0.050)
     - 0
     - 0 / 0 / 0
     - 321,274 um2 / 113,240 um2 / 114,855 um2, 49.5% flat
     - eco1
   * - grade133-baseline
     - corr_part, xcor_eco1
     - release 1.1's sign-off layouts timed with the 133 MHz grade's
       constraints (func mode), not a build
     - -0.213 / +0.661 (flat -0.213)
     - -4.734 / 0 (flat -18.938)
     - +0.075 / +0.057 fast
     - 
     - 
     - 
     - grade133
   * - grade133-1
     - corr_part_133, xcor_133
     - both levels to GDS from the grade's netlists, part of sign-off
     - +1.094 / +1.027
     - 0
     - +0.114 / +0.083 fast
     - 
     - 
     - 55.6% placed (28 spare clusters)
     - grade133
   * - grade133-2
     - corr_part_133, xcor_133
     - smaller spare clusters; floorplan check missed on utilization and
       lane tracks
     - 
     - 
     - 
     - 
     - 
     - 55.6% placed (30 spare clusters)
     - grade133
   * - grade133-3
     - corr_part_133, xcor_133
     - whole sign-off, record rows missing; own clock tree check missed on
       flat skew (0.77 ns)
     - +1.045 / +0.321
     - 0
     - +0.117 / +0.060 fast
     - 
     - 0 / 0
     - 327,091 um2, 55.4% placed / 118,633 um2
     - grade133
   * - grade133-4
     - corr_part_133, xcor_133
     - SRAM clock buffers at their taps; sign-off with --record: SIGNOFF
       PASS on both, every own check passing
     - +1.045 / +0.953 (flat +0.814)
     - 0
     - +0.117 / +0.087 fast (flat +0.034)
     - 1 gcell edge over its adjusted capacity, free tracks left / 0
     - 0 / 0
     - 327,091 um2, 55.4% placed / 117,718 um2, 49.6% flat
     - grade133
   * - release-1.2
     - corr_part, xcor, xcor_eco1, corr_part_133, xcor_133
     - make signoff from a clean checkout of a5959ee, then signoff run
       --release on the grade: SIGNOFF PASS on all five, every own check
       passing on every release
     - +1.045 / +0.953 (flat +0.814) at 7.5 ns
     - 0
     - +0.117 / +0.087 fast (flat +0.034)
     - 1 gcell edge over its adjusted capacity, free tracks left / 0
     - 0 / 0
     - 327,091 um2, 55.4% placed / 117,718 um2, 49.6% flat
     - grade133
   * - grade133-eco1-1
     - xcor_133_eco1
     - metal-only ECO on release 1.2's top, 17 spare gates, 47 nets
       rerouted; sign-off with --record: SIGNOFF PASS, frozen kept, goals
       met, every own check passing; then --release: SIGNOFF PASS
     - +0.957 (flat +0.814)
     - 0
     - +0.087 fast (flat +0.035)
     - 
     - 0
     - 117,718 um2, release 1.2's cells
     - grade133_eco1
   * - release-1.3
     - corr_part, xcor, xcor_eco1, corr_part_133, xcor_133, xcor_133_eco1
     - make signoff from a clean checkout of 6cdab20 (41 minutes), then
       signoff run --release on xcor_133_eco1: SIGNOFF PASS on all six,
       every own check passing on every release, every final DEF as before
     - +0.957 (flat +0.814) at 7.5 ns
     - 0
     - +0.087 fast (flat +0.035)
     - 
     - 0
     - 117,718 um2, release 1.2's cells
     - grade133_eco1
   * - rectangle-review
     - xcor_rectangle
     - plan review of floorplan A (horizontal strip), not laid out: rejected
       on lane capacity, 102 nets on 82 tracks each side of the strip
     - 
     - 
     - 
     - estimate, 102 nets on 82 tracks
     - 
     - 
     - rectangle
   * - rectangle-1
     - xcor_rectangle
     - floorplan B (vertical strip) to GDS; sign-off with --record: SIGNOFF
       PASS, goals met, every own check passing
     - +1.587 (flat +0.595)
     - 0
     - +0.081 fast (flat +0.007, shift)
     - 0 (2,091 tracks on the first routes)
     - 0
     - 117,981 um2, 50.0% flat placed
     - rectangle
   * - release-1.4
     - corr_part, xcor, xcor_eco1, corr_part_133, xcor_133, xcor_133_eco1,
       xcor_rectangle
     - make signoff from a clean checkout of 874a40b (49 minutes), then
       signoff run --release on xcor_rectangle: SIGNOFF PASS on all seven,
       every own check passing on every release, every final DEF as before
     - +1.587 (flat +0.595)
     - 0
     - +0.081 fast (flat +0.007, shift)
     - 0
     - 0
     - 117,981 um2, 50.0% flat placed
     - rectangle
   * - views-1
     - xcor, xcor_eco1, xcor_133, xcor_133_eco1, xcor_rectangle
     - hand-off views of every release rebuilt from the unchanged final
       layouts (stand-alone SDCs, shift-mode Liberty); views and abstract
       checks passing; sign-off of all seven configurations: SIGNOFF PASS
     - as before
     - 
     - 
     - 
     - 
     - 
     - views
   * - release-views
     - corr_part, xcor, xcor_eco1, corr_part_133, xcor_133, xcor_133_eco1,
       xcor_rectangle
     - make signoff from a clean checkout of 9010a9f (77 minutes): SIGNOFF
       PASS on all seven, every own check passing on every release, every
       final DEF and top view as in run views-1
     - as before
     - 
     - 
     - 
     - 
     - 
     - views
