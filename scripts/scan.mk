.PHONY: scan-shift

scan-shift:
	$(if $(NETLIST),,$(error NETLIST is not set))
	bash scripts/scan_shift_check $(NETLIST)
