# Four-state reset simulation of the RTL in Icarus

RESET_BUILD := build/checks_reset

.PHONY: reset-x reset-x-fails

CI_TARGETS += reset-x reset-x-fails

reset-x:
	python3 checks/reset/reset_x.py --work $(RESET_BUILD)/rtl

# The output packer's valid flop loses its reset in a copy of the RTL
reset-x-fails:
	rm -rf $(RESET_BUILD)/bad_rtl
	mkdir -p $(RESET_BUILD)/bad_rtl
	cp rtl/*.sv $(RESET_BUILD)/bad_rtl/
	sed -i "/^      out_valid_q   <= 1'b0;/d" $(RESET_BUILD)/bad_rtl/rgf_out_packer.sv
	! cmp -s rtl/rgf_out_packer.sv $(RESET_BUILD)/bad_rtl/rgf_out_packer.sv
	! python3 checks/reset/reset_x.py --rtl $(RESET_BUILD)/bad_rtl --work $(RESET_BUILD)/bad > $(RESET_BUILD)/bad.log
	grep '^CHECK reset_x_m_axis_tvalid [1-9][0-9]* 0 FAIL' $(RESET_BUILD)/bad.log
