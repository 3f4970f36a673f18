`verilator_config
// The shared package holds constants for every unit.
lint_off -rule UNUSEDPARAM -file "*/isp_pkg.sv"

// The scan inputs are stitched after placement, and the AHB burst, protection
// and lock inputs are not used.
lint_off -rule UNUSEDSIGNAL -file "*/pauillac_isp.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/pauillac_isp.sv" -match "*'ahb_hburst'*"
lint_off -rule UNUSEDSIGNAL -file "*/pauillac_isp.sv" -match "*'ahb_hprot'*"
lint_off -rule UNUSEDSIGNAL -file "*/pauillac_isp.sv" -match "*'ahb_hmastlock'*"

// Kit models
lint_off -file "/opt/pdk/*"
lint_off -rule SPECIFYIGN
