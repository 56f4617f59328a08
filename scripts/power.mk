.PHONY: power-workloads

power-workloads:
	$(if $(NETLIST),,$(error NETLIST is not set))
	$(if $(SPEF)$(ODB),,$(error SPEF or ODB must be set))
	bash scripts/power_workloads $(NETLIST) $(if $(SPEF),--spef $(SPEF)) $(if $(ODB),--odb $(ODB))
