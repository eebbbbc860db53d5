`verilator_config

// shared sizes and codes, each unit uses some
lint_off -rule UNUSEDPARAM -file "*rtl/retx_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/*/*_pkg.sv"

// port 0 has no TX side and ports 1 to 5 carry no feed, so those bits of the port buses are left open
lint_off -rule UNUSEDSIGNAL -file "*rtl/retx_datapath.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/retx_datapath.sv"

// the USB clock monitor's level is kept for the chip's status pin, which the prototype does not bond
lint_off -rule UNUSEDSIGNAL -file "*rtl/retx_core.sv" -match "*usb_clock_up*"

// a crossing FIFO's up flag is its own synchronized reset, and a port's TX side also reads it as a level
lint_off -rule SYNCASYNCNET -file "*rtl/common/cdc_fifo.sv"
