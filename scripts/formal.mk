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

# WINDOW CHECK
# The split window check in the link ingress against the subtract that it replaced, for any captured
# word and any bounds of the form that the history holds, and the history's window register against
# that form, by induction from its reset state of zeros. Both run in the SAT solver inside yosys.
# Each proof has a variant that must fail (a borrow at equal low bits, an end taken below the pulse),
# so that neither passes on assumptions that exclude every case.
.PHONY: formal-window-check

WINDOW_CELLS = rtl/tof_reset_sync.sv rtl/tof_sync.sv rtl/tof_clock_gate.sv rtl/tof_sram_2p.sv tests/formal/formal_cells.sv
window_check = read_slang --top window_check $(1) $(WINDOW_CELLS) tests/formal/window_check.sv; \
  hierarchy -top window_check; proc; flatten; cutpoint -blackbox; async2sync; cutpoint t:$$dff; opt_clean; \
  sat -prove same_inside 1 -set-assumes -verify -show-inputs -show u_link.capture_word,u_link.inside_window,subtract_inside
window_bounds = read_slang --top tof_pulse_history $(1) rtl/tof_clock_gate.sv tests/formal/formal_cells.sv; \
  async2sync; opt_clean; techmap -map tests/formal/clock_enable.v; prep -top tof_pulse_history; chformal -lower; \
  sat -tempinduct -prove-asserts -set-init-zero -verify -seq 1
WINDOW = $(FORMAL)/window

formal-window-check:
	mkdir -p $(WINDOW)/fault
	sed 's/(capture_time & window_mask) < (window_base/(capture_time \& window_mask) <= (window_base/' \
	  rtl/tof_link_ingress.sv > $(WINDOW)/fault/tof_link_ingress.sv
	grep -q '<= (window_base' $(WINDOW)/fault/tof_link_ingress.sv
	sed 's/window_end   <= newest_time + window_reach;/window_end   <= newest_time - window_reach;/' \
	  rtl/tof_pulse_history.sv > $(WINDOW)/fault/tof_pulse_history.sv
	grep -q 'newest_time - window_reach;' $(WINDOW)/fault/tof_pulse_history.sv
	yosys -q -l $(WINDOW)/check.log -p '$(call window_check,rtl/tof_link_ingress.sv)' > /dev/null \
	  || { echo "FORMAL FAIL window check"; exit 1; }
	grep 'SAT proof finished' $(WINDOW)/check.log
	yosys -q -l $(WINDOW)/bounds.log -p '$(call window_bounds,rtl/tof_pulse_history.sv)' > /dev/null \
	  || { echo "FORMAL FAIL window bounds"; exit 1; }
	grep -E 'Induction step proven|proof finished' $(WINDOW)/bounds.log
	! yosys -q -l $(WINDOW)/fault/check.log -p '$(call window_check,$(WINDOW)/fault/tof_link_ingress.sv)' > /dev/null 2>&1
	grep 'model found: FAIL' $(WINDOW)/fault/check.log || { echo "FORMAL FAIL window check fault not found"; exit 1; }
	! yosys -q -l $(WINDOW)/fault/bounds.log -p '$(call window_bounds,$(WINDOW)/fault/tof_pulse_history.sv)' > /dev/null 2>&1
	grep 'model found.*FAIL' $(WINDOW)/fault/bounds.log || { echo "FORMAL FAIL window bounds fault not found"; exit 1; }
	echo "FORMAL PASS window check"
