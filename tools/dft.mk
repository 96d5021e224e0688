# ============================================================================
# dft.mk : scan shift and reset X checks in the simulator
# ============================================================================

FLOW_DIR   ?= build/flow
RTL        ?= $(sort $(wildcard rtl/*.v))
DFT_DIR    ?= build/dft
DFT_NETLIST ?= $(FLOW_DIR)/13a_func_hold.v

KIT_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Four states from X, no register or table initialization. The netlist has
# no time unit, and the macro models need FUNCTIONAL.
DFT_SIM     = poppy sim --seed 1 --threads 1 --repeat -nospecify -DFUNCTIONAL $(addprefix -D,$(DEFINES)) --timescale 1ns/1ps

.PHONY: scan-sim scan-sim-fails xcheck xcheck-fails

scan-sim: $(DFT_NETLIST)
	@scripts/scan_sim.sh check $(DFT_DIR)/scan_sim $< \
	    "$(DFT_SIM) --top tb_scan_shift tests/dft/tb_scan_shift.sv $(KIT_MODELS)"

scan-sim-fails: $(DFT_NETLIST)
	@scripts/scan_sim.sh fails $(DFT_DIR)/scan_sim_fails $< \
	    "$(DFT_SIM) --top tb_scan_shift tests/dft/tb_scan_shift.sv $(KIT_MODELS)"

xcheck: $(DFT_NETLIST)
	@scripts/xcheck.sh check $(DFT_DIR)/xcheck \
	    "$(DFT_SIM) --top tb_xcheck tests/dft/tb_xcheck.sv $(KIT_MODELS)" $< $(RTL)

xcheck-fails:
	@scripts/xcheck.sh fails $(DFT_DIR)/xcheck_fails \
	    "$(DFT_SIM) --top tb_xcheck tests/dft/tb_xcheck.sv $(KIT_MODELS)" $(RTL)
