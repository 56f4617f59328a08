.PHONY: formal-head-queue

# HEAD QUEUE EQUIVALENCE
# The link ingress against the release copy, taken from git and renamed so that it never stands in
# rtl/ beside the design. A variant with a sixth credit must fail the BMC, so the check keeps its reach.
# Tasks run one at a time, and any result other than a pass fails the target, an undecided proof included.
FORMAL = build/formal
FORMAL_RELEASE = 628a986
FORMAL_SBY = sby -f

formal-head-queue:
	mkdir -p $(FORMAL)/fault
	git show $(FORMAL_RELEASE):rtl/tof_link_ingress.sv \
	  | sed 's/^module tof_link_ingress /module tof_link_ingress_release /' > $(FORMAL)/tof_link_ingress_release.sv
	grep -q '^module tof_link_ingress_release ' $(FORMAL)/tof_link_ingress_release.sv
	sed 's/QUEUE_DEPTH = 5;/QUEUE_DEPTH = 6;/' rtl/tof_link_ingress.sv > $(FORMAL)/fault/tof_link_ingress.sv
	grep -q 'QUEUE_DEPTH = 6;' $(FORMAL)/fault/tof_link_ingress.sv
	sed 's#^rtl/tof_link_ingress.sv#$(FORMAL)/fault/tof_link_ingress.sv#' tests/formal/head_queue.sby > $(FORMAL)/fault/head_queue.sby
	for task in cover prove bmc; do \
	  rm -rf $(FORMAL)/head_queue_$$task; \
	  $(FORMAL_SBY) --prefix $(FORMAL)/head_queue tests/formal/head_queue.sby $$task > $(FORMAL)/head_queue_$$task.log 2>&1; \
	  grep -E 'summary|DONE' $(FORMAL)/head_queue_$$task.log; \
	  grep -q '^PASS' $(FORMAL)/head_queue_$$task/status || { echo "FORMAL FAIL head_queue $$task"; exit 1; }; \
	done
	rm -rf $(FORMAL)/fault/head_queue_bmc
	$(FORMAL_SBY) --prefix $(FORMAL)/fault/head_queue $(FORMAL)/fault/head_queue.sby bmc > $(FORMAL)/fault/head_queue_bmc.log 2>&1 || true
	grep -E 'failed assertion|DONE' $(FORMAL)/fault/head_queue_bmc.log
	grep -q '^FAIL' $(FORMAL)/fault/head_queue_bmc/status || { echo "FORMAL FAIL head_queue fault not found"; exit 1; }
	echo "FORMAL PASS head_queue"
