Slice SRAM read path at placement
=================================

1. Result
---------

The first placement of the slice RTL missed setup by 0.22 ns. Every failing path ran from a
line store macro's clock to its read data register. With each register set at its macro pin
before global placement, the slice met setup with 0.30 ns to spare.

2. Failing path
---------------

The worst path of the first run, at the slow corner with ideal clocks, is shown below.

::

    Startpoint: u_line_store.u_mem0.u_macro
    Endpoint: u_line_store.u_mem0.rdata[50]$_DFF_P_
      6.76    6.76 ^ u_line_store.u_mem0.u_macro/A_DOUT[50] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      0.60    7.36 ^ rebuffer4680/X (sg13g2_buf_1)           cap 0.12 pF, slew 0.75 ns
      0.09    7.45 ^ u_line_store.u_mem0.rdata[50]$_DFF_P_/D
     -0.53    7.23   library setup time
             -0.22   slack (VIOLATED)

3. Diagnosis
------------

The macro's read access takes 6.76 ns with the late derate, so the read data register must
sit at the pin. The placer drew the register toward the readout multiplexer in the main logic,
and 0.12 pF of wire between pin and register cost 0.6 ns of buffer delay and 0.3 ns of
setup. Two more faults hid behind it. The register fences were empty, because the scan swap
rebuilt each flop as a new instance after the fences had been filled. The pin registers were
also first set before the swap and lost their places for the same reason.

4. Fix
------

``place_pin_registers`` in ``flow/common.tcl`` sets every register wired straight to a macro
pin in the rows below the macro, nearest its pin, read data registers first, and holds them
FIRM through global placement. The scan swap now runs ahead of the fences and the pin
registers.

The runs before and after the fix are compared in this table.

===========================  ==============  ==============
Figure                       Before          After
===========================  ==============  ==============
WNS, slow corner (ns)        -0.22           +0.30
TNS (ns)                     -0.85           0.00
Design area (um2)            986,120         986,137
Pin registers set            0 of 139        110 of 139
===========================  ==============  ==============

5. Not checked
--------------

The figures come from placement with ideal clocks and estimated wires. Hold into the macros,
the clock tree and routed parasitics are not in them. Of the 139 registers of each wrapper, 29
input registers find no row place near their pin and are left to the placer inside the fence.
