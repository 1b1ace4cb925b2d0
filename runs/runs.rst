Runs
====

1. Table
--------

Every run below reached placement at the slow corner (slow_1p08V_125C) with ideal clocks,
5% derates and the functional constraints. Hold, global routing and detailed routing were not
run yet, so those columns are empty. Area is the placed design area, macros included. Runs
named in a record below decided a change of the flow.

=====  =======  =========  =========  ========  ========  =====  ========  ===  ==========  ================================
Run    Commit   Level      Stage      WNS (ns)  TNS (ns)  Hold   Overflow  DRC  Area (um2)  Change
=====  =======  =========  =========  ========  ========  =====  ========  ===  ==========  ================================
S1     4c565ee  ela_slice  placement  -0.22     -0.85     --     --        --   986,120     first full RTL, 1200 um slice
S2     d512bb9  ela_slice  placement  +0.30     0.00      --     --        --   986,137     registers at macro pins
T1     d512bb9  ela_top    placement  -1.36     -13.39    --     --        --   6,323,678   first full RTL, 2600 um die
T2     2f25010  ela_top    placement  +0.66     0.00      --     --        --   6,322,205   timing-driven placement
S3     2f25010  ela_slice  placement  -4.02     -33.69    --     --        --   989,038     timing-driven, not kept
S4     2f25010  ela_slice  placement  -0.92     -0.92     --     --        --   985,739     RTL update, no slew limit
S5     2f25010  ela_slice  placement  +0.13     0.00      --     --        --   998,054     0.75 ns repair slew limit
T3     2f25010  ela_top    placement  +0.46     0.00      --     --        --   6,342,996   0.75 ns repair slew limit
S6     75e1203  ela_slice  placement  +0.30     0.00      --     --        --   1,004,538   derived 1032 x 1200 um slice
T4     75e1203  ela_top    placement  +0.17     0.00      --     --        --   5,537,438   2264 x 2600 um die
T5     e3ad927  ela_top    placement  -0.45     -1.85     --     --        --   5,530,923   300 um band, stacked log memories
S7     1ece851  ela_slice  placement  -0.04     -0.04     --     --        --   1,006,093   scan ports bounded in func
T6     1ece851  ela_top    placement  +0.64     0.00      --     --        --   5,531,195   scan ports bounded in func
S8     2aa24c1  ela_slice  placement  -0.04     -0.04     --     --        --   1,006,093   shift bounds, slice RTL b135a8c
T7     2aa24c1  ela_top    placement  +0.75     0.00      --     --        --   5,530,041   shift bounds, slice RTL b135a8c
T8     194f516  ela_top    placement  +0.75     0.00      --     --        --   5,530,001   slices joined to the top grid
=====  =======  =========  =========  ========  ========  =====  ========  ===  ==========  ================================

2. Records
----------

The runs that decided something are described in these records.

=====================================  ==========  =================================================
Record                                 Runs        Decision
=====================================  ==========  =================================================
``slice_sram_read_path.rst``           S1, S2      registers set at their macro pins before placement
``top_readout_path.rst``               T1, T2, S3  timing-driven placement at the top only
``slew_limit.rst``                     S4, S5, T3  0.75 ns slew limit for repair at both levels
``outline.rst``                        S6, T4, T5  slice, band and die from the synthesized area
``scan_inputs_functional.rst``         T5, T6      scan ports bounded by one period in func
=====================================  ==========  =================================================

3. Pictures
-----------

``ela_slice_place.png`` and ``ela_top_place.png`` show the placed levels of the last run,
drawn from the placement DEF.

4. Open items
-------------

The items below were seen in these runs and are not yet mended.

- The top's grid leaves two row pieces below the log memories (about 65 cells) cut off from
  the rest of VDD and VSS (PSM-9098 in the floorplan log).
- The slice's worst path (-0.04 ns, run S8) runs from the reset synchronizer through a chain
  of 20 repair buffers on the reset net into a falling-edge SRAM enable register. The reset
  net gets a chain of buffers from repair, not a tree.
- Hold, clock tree synthesis, global and detailed routing, and the early sign-off through the
  project's own sign-off configurations were not run. The early runs passed (SIGNOFF PARTIAL)
  only with func and shift modes added to a copy of each configuration.
