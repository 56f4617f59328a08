PYTHON_EXE ?= python3

.PHONY: xprop-rtl xprop-netlist gating topmetal2

xprop-rtl:
	bash scripts/xprop_check.sh

xprop-netlist:
	$(if $(NETLIST),,$(error NETLIST is not set))
	bash scripts/xprop_check.sh $(NETLIST)

gating:
	$(if $(NETLIST),,$(error NETLIST is not set))
	bash scripts/gating_share.sh $(NETLIST)

topmetal2:
	$(if $(GDS),,$(error GDS is not set))
	$(PYTHON_EXE) scripts/check_topmetal2.py $(GDS)
