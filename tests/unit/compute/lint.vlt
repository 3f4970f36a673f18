`verilator_config
// The shared package holds constants for every unit.
lint_off -rule UNUSEDPARAM -file "*/isp_pkg.sv"
