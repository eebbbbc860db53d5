`verilator_config

// behavioral models: blocking assignments, computed delays and wide parse variables are intended
lint_off -rule BLKSEQ -file "*tb/zbt_sram.sv"
lint_off -rule BLKSEQ -file "*tb/rgmii_monitor.sv"
lint_off -rule ZERODLY -file "*tb/tb_top.sv"
lint_off -rule ZERODLY -file "*tb/tb_clock.sv"
lint_off -rule ZERODLY -file "*tb/x_watch.sv"
lint_off -rule ZERODLY -file "*tb/rgmii_phy.sv"
lint_off -rule ZERODLY -file "*tb/ft_host.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/tb_top.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/rgmii_phy.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/rgmii_monitor.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/ft_host.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/zbt_sram.sv"
lint_off -rule SYNCASYNCNET -file "*tb/tb_top.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/tb_pkg.sv"
