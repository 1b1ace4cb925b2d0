Reset and scan enable trees
===========================

1. Result
---------

The reset nets and scan_en now reach their pins through balanced buffer trees of fanout 8.
In the slice every one of the 1,742 reset pins sits four buffers below the reset
synchronizer, where repair had left chains of up to 31 buffers. The placement slack did not
move (run S9, +0.57 ns), since the RTL change of the same day had already taken the reset off
the SRAM enable paths.

2. Diagnosis
------------

Repair buffers a net of 1,742 loads as a chain, each buffer driving a few pins and the next
buffer, so the last pins saw the reset 31 stages late. scan_en got no buffers at all, because
repair leaves nets under case analysis alone. Synthesis also left one tie cell for the 1,996
tied reset pins of the top's registers without reset, which repair strung behind a chain of 46
buffers.

3. Fix
------

After global placement, ``place.tcl`` removes the buffers below each net that reaches more than
eight reset pins, and below scan_en, and builds a tree: the loads are cut into groups of at
most eight by halving along the longer side, each group gets a buffer at its centre, and the
buffers form the loads of the next level. The tree is marked dont_touch, since setup repair
took a first tree apart into chains of up to 22 again. Tied pins get a tie cell for every four.

The depth of the reset pins below their source is compared in this table.

==============================  ===========================  =============================
Net                             Before (buffers to a pin)    After
==============================  ===========================  =============================
Slice reset, 1,742 pins         2 to 31                      4
Top capture reset, 2,487 pins   up to 45                     3
Top tied reset pins, 1,996      up to 46, one tie cell       0, a tie cell for every four
Slice scan_en, 3,818 pins       none                         4 levels, 555 buffers
==============================  ===========================  =============================

4. Not checked
--------------

Recovery and removal slack at the fast corner was not reported on its own. The slew of the
scan enable tree's upper nets failed sign-off's electrical check on the routed slice trial
(3.2 ns), which led to sg13g2_buf_16 from the third level up; that change has not been
through sign-off.
