`verilator_config
// The kit cells are declared by their ports alone.
lint_off -file "*kit_cells.sv"
