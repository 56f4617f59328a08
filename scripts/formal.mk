.PHONY: formal-head-queue formal-marker-take

# SYMBIYOSYS RUNS
# Tasks run one at a time, and any result other than a pass fails the target, an undecided proof included.
FORMAL = build/formal
FORMAL_SBY = sby -f

# Tasks of $(1), then the BMC of its fault variant, which must fail
define formal_tasks
	for task in cover prove bmc; do \
	  rm -rf $(FORMAL)/$(1)_$$task; \
	  $(FORMAL_SBY) --prefix $(FORMAL)/$(1) tests/formal/$(1).sby $$task > $(FORMAL)/$(1)_$$task.log 2>&1; \
	  grep -E 'summary|DONE' $(FORMAL)/$(1)_$$task.log; \
	  grep -q '^PASS' $(FORMAL)/$(1)_$$task/status || { echo "FORMAL FAIL $(1) $$task"; exit 1; }; \
	done
	rm -rf $(FORMAL)/fault/$(1)_bmc
	$(FORMAL_SBY) --prefix $(FORMAL)/fault/$(1) $(FORMAL)/fault/$(1).sby bmc > $(FORMAL)/fault/$(1)_bmc.log 2>&1 || true
	grep -E 'failed assertion|DONE' $(FORMAL)/fault/$(1)_bmc.log
	grep -q '^FAIL' $(FORMAL)/fault/$(1)_bmc/status || { echo "FORMAL FAIL $(1) fault not found"; exit 1; }
	echo "FORMAL PASS $(1)"
endef

# HEAD QUEUE EQUIVALENCE
# The link ingress against the release copy, taken from git and renamed so that it never stands in
# rtl/ beside the design. A variant with a sixth credit must fail the BMC, so the check keeps its reach.
FORMAL_RELEASE = 628a986

formal-head-queue:
	mkdir -p $(FORMAL)/fault
	git show $(FORMAL_RELEASE):rtl/tof_link_ingress.sv \
	  | sed 's/^module tof_link_ingress /module tof_link_ingress_release /' > $(FORMAL)/tof_link_ingress_release.sv
	grep -q '^module tof_link_ingress_release ' $(FORMAL)/tof_link_ingress_release.sv
	sed 's/QUEUE_DEPTH = 5;/QUEUE_DEPTH = 6;/' rtl/tof_link_ingress.sv > $(FORMAL)/fault/tof_link_ingress.sv
	grep -q 'QUEUE_DEPTH = 6;' $(FORMAL)/fault/tof_link_ingress.sv
	sed 's#^rtl/tof_link_ingress.sv#$(FORMAL)/fault/tof_link_ingress.sv#' tests/formal/head_queue.sby > $(FORMAL)/fault/head_queue.sby
	$(call formal_tasks,head_queue)

# MARKER TAKE EQUIVALENCE
# The merge and pulse history against the pair before the recorded take, from git and renamed.
# The fault variant chooses the queue front without the recorded take and must fail the BMC.
# The history depth is the top's, and the wrapper must state the same.
MARKER_TAKE_BASE = b279df1
MARKER_TAKE_DEPTH = $(shell sed -n 's/^ *parameter int PULSE_DEPTH = \([0-9]*\)$$/\1/p' rtl/malanga_tof.sv)

formal-marker-take:
	mkdir -p $(FORMAL)/fault
	grep -q 'parameter int DEPTH = $(MARKER_TAKE_DEPTH)$$' tests/formal/marker_take_equiv.sv \
	  || { echo "FORMAL FAIL marker_take depth differs from the top's ($(MARKER_TAKE_DEPTH))"; exit 1; }
	git show $(MARKER_TAKE_BASE):rtl/tof_merge.sv \
	  | sed 's/^module tof_merge /module tof_merge_previous /' > $(FORMAL)/tof_merge_previous.sv
	git show $(MARKER_TAKE_BASE):rtl/tof_pulse_history.sv \
	  | sed 's/^module tof_pulse_history /module tof_pulse_history_previous /' > $(FORMAL)/tof_pulse_history_previous.sv
	grep -q '^module tof_merge_previous ' $(FORMAL)/tof_merge_previous.sv
	grep -q '^module tof_pulse_history_previous ' $(FORMAL)/tof_pulse_history_previous.sv
	sed 's/first_after\[i\]  = marker_taken ?/first_after[i]  = 1'"'"'b0 ?/' rtl/tof_merge.sv > $(FORMAL)/fault/tof_merge.sv
	! cmp -s rtl/tof_merge.sv $(FORMAL)/fault/tof_merge.sv
	sed 's#^rtl/tof_merge.sv#$(FORMAL)/fault/tof_merge.sv#' tests/formal/marker_take.sby > $(FORMAL)/fault/marker_take.sby
	$(call formal_tasks,marker_take)
