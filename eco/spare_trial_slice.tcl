# ---------------------------------------------------------------
# spare_trial_slice.tcl  Slice trial: CONFIG bit 1 (eco_mode)
# ---------------------------------------------------------------

# Cells
# Label, spare kind and pins, in the order in which the spares are chosen. The pins' references
# are those of metal_eco.tcl.
#
# eco_mode sits on a spare flop, which keeps its ungated clock leaf. It holds its value through
# the mux, whose select is the enable at the GATE pin of CONFIG's clock gate, so that it loads
# in exactly the cycles in which compress and segments see a clock edge.
set trial_cells {
    trial_s0 mux2 {
        S  {pin u_ring_node.u_config_gate.u_cell GATE}
        A0 {net u_ring_node.eco_mode}
        A1 {q {u_ring_node.in_data[1]$_DFF_PP0_}}
        X  {net trial_eco_mode_next}
    }
    trial_s1 nor3 {
        A {q {u_ring_node.served_address[7]$_DFFE_PP0P_}}
        B {q {u_ring_node.served_address[6]$_DFFE_PP0P_}}
        C {q {u_ring_node.served_address[5]$_DFFE_PP0P_}}
        Y {net trial_address_high_zero}
    }
    trial_s2 nor3 {
        A {q {u_ring_node.served_address[4]$_DFFE_PP0P_}}
        B {q {u_ring_node.served_address[3]$_DFFE_PP0P_}}
        C {q {u_ring_node.served_address[2]$_DFFE_PP0P_}}
        Y {net trial_address_middle_zero}
    }
    trial_s3 nand3 {
        A {q {u_ring_node.in_valid$_DFF_PP0_}}
        B {q {u_ring_node.second$_DFF_PP0_}}
        C {q {u_ring_node.served_read$_DFFE_PP0P_}}
        Y {net trial_frame_n}
    }
    trial_s4 nand3 {
        A {q {u_ring_node.served_ok$_DFFE_PP0P_}}
        B {q {u_ring_node.served_address[0]$_DFFE_PP0P_}}
        C {net u_ring_node.eco_mode}
        Y {net trial_value_n}
    }
    u_ring_node.eco_mode flop {
        CLK     {clock u_ring_node.u_config_gate.u_cell CLK}
        RESET_B {pin {u_ring_node.segments[0]$_DFF_PP0_} RESET_B}
        D       {net trial_eco_mode_next}
        Q       {net u_ring_node.eco_mode}
    }
    trial_s5 nor3 {
        A {q {u_ring_node.served_address[1]$_DFFE_PP0P_}}
        B {net trial_frame_n}
        C {net trial_value_n}
        Y {net trial_select}
    }
    trial_s6 nand3 {
        A {net trial_address_high_zero}
        B {net trial_address_middle_zero}
        C {net trial_select}
        Y {net trial_read_term_n}
    }
    trial_s7 inv {
        A {net trial_read_term_n}
        Y {net trial_read_term}
    }
}

# Terms ORed into D pins
# Label, register, term and the new D net. The old D of ring_out_data[1] is 0 in the one cycle
# that reads CONFIG, so the OR leaves every other value as it was.
set trial_terms {
    trial_s8 {u_ring_node.ring_out_data[1]$_DFF_PP0_} trial_read_term trial_ring_out1
}
