`verilator_config

// behavioral models of device primitives, not design logic
lint_off -rule UNUSEDPARAM -file "*lib/fpga/sim/*"
lint_off -rule UNUSEDSIGNAL -file "*lib/fpga/sim/*"
lint_off -rule UNDRIVEN -file "*lib/fpga/sim/*"
lint_off -rule BLKSEQ -file "*lib/fpga/sim/*"
lint_off -rule ZERODLY -file "*lib/fpga/sim/*"
lint_off -rule MULTIDRIVEN -file "*lib/fpga/sim/*"

// device models of the installed yosys, read in place
lint_off -file "*/share/yosys/ecp5/*"
