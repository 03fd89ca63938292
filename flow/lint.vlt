`verilator_config
lint_off -file "*build/cells/*"
lint_off -file "*macros/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/packer.sv" -match "*list_read_data*"
