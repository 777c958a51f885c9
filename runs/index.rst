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
