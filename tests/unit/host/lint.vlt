`verilator_config

// Kit models are read as they are shipped
lint_off -file "/opt/pdk/*"

// The AHB slave decodes the address, so the compute side ignores its top and byte bits
lint_off -rule UNUSEDSIGNAL -file "*/isp_ctrl.sv" -match "*'c_addr'*"
