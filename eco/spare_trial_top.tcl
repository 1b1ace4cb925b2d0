# ---------------------------------------------------------------
# spare_trial_top.tcl  Top trial: LOG_COUNT bit 15 (trigger_missed)
# ---------------------------------------------------------------

# Cells
# Label, spare kind and pins, in the order in which the spares are chosen. The pins' references
# are those of metal_eco.tcl.
set trial_cells {
    trial_t3 nor3 {
        A {q {u_command.command[23]$_DFFE_PP0P_}}
        B {q {u_command.command[22]$_DFFE_PP0P_}}
        C {q {u_command.command[21]$_DFFE_PP0P_}}
        Y {net trial_address_high_zero}
    }
    trial_t4 nor3 {
        A {q {u_command.command[20]$_DFFE_PP0P_}}
        B {q {u_command.command[19]$_DFFE_PP0P_}}
        C {q {u_command.command[17]$_DFFE_PP0P_}}
        Y {net trial_address_low_zero}
    }
    trial_t5 nor3 {
        A {q {u_command.command[31]$_DFFE_PP0P_}}
        B {q {u_command.command[30]$_DFFE_PP0P_}}
        C {q {u_command.command[29]$_DFFE_PP0P_}}
        Y {net trial_opcode_high_zero}
    }
    trial_t6 a21oi {
        A1 {net trial_opcode_high_zero}
        A2 {q {u_command.command[28]$_DFFE_PP0P_}}
        B1 {q {u_command.command[16]$_DFFE_PP0P_}}
        Y  {net trial_read_low}
    }
    trial_t7 nand3 {
        A {net trial_address_high_zero}
        B {net trial_address_low_zero}
        C {net trial_read_low}
        Y {net trial_select_n}
    }
    trial_t1 nor2 {
        A {net u_regs.trigger_missed}
        B {q {u_trigger_log.stage_missed[0]$_DFF_PP0_}}
        Y {net trial_missed_hold_n}
    }
    trial_t2 nor2 {
        A {q {u_regs.start$_DFF_PP0_}}
        B {net trial_missed_hold_n}
        Y {net trial_missed_next}
    }
    u_regs.trigger_missed flop {
        CLK     {clock {u_regs.start$_DFF_PP0_} CLK}
        RESET_B {pin {u_regs.start$_DFF_PP0_} RESET_B}
        D       {net trial_missed_next}
        Q       {net u_regs.trigger_missed}
    }
    trial_t8 nand3 {
        A {q {u_command.command[18]$_DFFE_PP0P_}}
        B {q {u_command.reg_request$_DFF_PP0_}}
        C {net u_regs.trigger_missed}
        Y {net trial_value_n}
    }
    trial_t9 nor2 {
        A {net trial_select_n}
        B {net trial_value_n}
        Y {net trial_read_term}
    }
}

# Terms ORed into D pins
# Label, register, term and the new D net. The old D of rdata[15] is 0 for a read of LOG_COUNT
# and holds the register while reg_request is 0, so the OR leaves every other value as it was.
set trial_terms {
    trial_t10 {u_regs.rdata[15]$_DFFE_PP0P_} trial_read_term trial_rdata15
}
