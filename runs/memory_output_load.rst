Memory output load limits
=========================

1. Result
---------

The flow's final report of runs S26 and T27 listed every read data output of the SRAMs over
its capacitance limit: the 256 ``A_DOUT`` pins of the slice's four 512x64 memories and the 96 of
the top's two 256x48 log memories. Sign-off's electrical check passed the same layouts. From
run S32 on, the flow reads the memories' timing views from the kit, and its final report lists
no memory output at either level.

2. Cause
--------

The flow had read each memory's Liberty from the flow platform's copy of the kit. In that copy
every output pin states its limit as a string in farads, in a library whose capacitance unit
is 1 pF:

::

    capacitive_load_unit            (1,pf) ;
    ...
           max_capacitance  : "6.4e-14" ;

The timer takes the number in the library's unit, so the limit was 6.4e-14 pF at the slow,
typical and fast corner alike, and every connected output failed it. The kit's own views
(``libs.ref/sg13g2_sram/lib``) state ``max_capacitance : 0.064 ;``, which is 64 fF, and the
run-time copy of the Liberty that sign-off reads holds the same 0.064. The two copies differ in
this value only, so the timing tables that the flow and sign-off read are the same.

The loads themselves were small. The report of S26 listed the slice's outputs with at most
0.02 pF, and that of T27 the top's with at most 0.01 pF. Each read data bit drives one register
or buffer in the memory's register strip or fence, which ``scripts/memory_loads.py`` finds in
the routed DEF. In run S32 the 256 loads of the slice stand at most 10.3 um from their memory's
outline, and in run T29 the 96 loads of the top at most 22.2 um, inside the five rows of the
fence and the memory's 4 um halo. No load was moved.

::

    max capacitance                                        (run S26)
    Pin                                    Limit     Cap   Slack
    u_line_store.u_mem3.u_macro/A_DOUT[1]    0.00    0.02   -0.02 (VIOLATED)

3. Change
---------

Layout and flat timing read the memories' Liberty from ``$PDK_ROOT/ihp-sg13g2/libs.ref/
sg13g2_sram/lib`` (``flow/common.tcl``, ``scripts/flat_timing.tcl``). Synthesis and the
equivalence check still read the platform's copy, in which no capacitance limit is used.

=====  ===========================  ==========================  ==========================
Run    Memory views                 Slice outputs over limit    Top outputs over limit
=====  ===========================  ==========================  ==========================
S26    platform copy                256                         --
T27    platform copy                --                          96
S32    kit                          0                           --
T29    kit                          --                          0
=====  ===========================  ==========================  ==========================

4. Not checked
--------------

The distance was measured from a load's cell to the memory's outline, not to its pin. The limit
of 64 fF was only compared with the loads that the report gives, at the slow and the fast
corner.
