`verilator_config
lint_off -rule UNUSEDPARAM -file "*retx_pkg.sv"
