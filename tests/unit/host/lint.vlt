`verilator_config

// Kit models are read as they are shipped
lint_off -file "/opt/pdk/*"

