`verilator_config

// Waive the kit cell models, which are read only for their ports
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
