`verilator_config

// Scan inputs are read only once the flow stitches the chains
lint_off -rule UNUSEDSIGNAL -file "*rtl/hcs_top.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/hcs_bank.sv" -match "*'scan_in'*"

// Registers are at most 10 bits wide, so the upper write-data bits are unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/hcs_regs.sv" -match "*'ra_wdata'*"

// The APB reset needs no early copy of its reset
lint_off -rule PINCONNECTEMPTY -file "*rtl/hcs_top.sv" -match "*'rst_next'*"

// Package constants serve all units, not each one
lint_off -rule UNUSEDPARAM -file "*rtl/hcs_pkg.sv"

// The clock gate's behavioural model for simulation stands in for a kit cell
lint_off -rule DECLFILENAME -file "*model/icg_model.sv"

// Each half's gather reads only its own banks' words
lint_off -rule UNUSEDSIGNAL -file "*rtl/hcs_egress_gather.sv" -match "*'rd_data'*"
