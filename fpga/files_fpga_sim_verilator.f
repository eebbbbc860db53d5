+define+NO_INCLUDES
+incdir+/usr/local/share/yosys/ecp5
/usr/local/share/yosys/ecp5/cells_sim.v
/usr/local/share/yosys/ecp5/cells_ff.vh
lib/fpga/sim/verilator/BB.v
lib/fpga/sim/DELAYF.v
lib/fpga/sim/DELAYG.v
lib/fpga/sim/EHXPLLL.v
lib/fpga/sim/IDDRX1F.v
lib/fpga/sim/MULT18X18D.v
lib/fpga/sim/ODDRX1F.v
lib/fpga/sim/models.vlt
