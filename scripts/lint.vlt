`verilator_config
// The kit cells are declared by their ports alone.
lint_off -file "*kit_cells.sv"

// The shared package holds constants for every unit, and each build uses only some of them.
lint_off -rule UNUSEDPARAM -file "*rtl/isp_pkg.sv"

// Scan chains are stitched after synthesis, so nothing reads the scan inputs in the RTL.
lint_off -rule UNUSEDSIGNAL -file "*rtl/pauillac_isp.sv" -match "*'scan_in'*"

// Burst type, protection and lock carry nothing that the slave acts on.
lint_off -rule UNUSEDSIGNAL -file "*rtl/pauillac_isp.sv" -match "*'ahb_hburst'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pauillac_isp.sv" -match "*'ahb_hprot'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pauillac_isp.sv" -match "*'ahb_hmastlock'*"
