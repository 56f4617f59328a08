.PHONY: formal-head-queue formal-marker-take formal-window-check formal-gating formal-gate-reset \
  formal-mbist-address formal-drop-gate formal-held-request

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

# WINDOW CHECK
# The split window check in the link ingress against the subtract that it replaced, for any captured
# word and any bounds of the form that the history holds, and the history's window register against
# that form, by induction from its reset state of zeros. Both run in the SAT solver inside yosys.
# The history's other assertion (the lookup after a take) depends on the merge, so the bounds proof
# keeps only the one assertion that reads window_end.
# Each proof has a variant that must fail (a borrow at equal low bits, an end taken below the pulse),
# so that neither passes on assumptions that exclude every case.
WINDOW_CELLS = rtl/tof_reset_sync.sv rtl/tof_sync.sv rtl/tof_clock_gate.sv rtl/tof_sram_2p.sv tests/formal/formal_cells.sv
window_check = read_slang --top window_check $(1) $(WINDOW_CELLS) tests/formal/window_check.sv; \
  hierarchy -top window_check; proc; flatten; cutpoint -blackbox; async2sync; cutpoint t:$$dff; opt_clean; \
  sat -prove same_inside 1 -set-assumes -verify -show-inputs -show u_link.capture_word,u_link.inside_window,subtract_inside
window_bounds = read_slang --top tof_pulse_history $(1) rtl/tof_clock_gate.sv tests/formal/formal_cells.sv; \
  async2sync; opt_clean; techmap -map tests/formal/clock_enable.v; prep -top tof_pulse_history; \
  select -assert-count 1 w:window_end %co* t:$$assert %i; chformal -remove t:$$assert w:window_end %co* t:$$assert %i %d; \
  select -assert-count 1 t:$$assert; chformal -lower; sat -tempinduct -prove-asserts -set-init-zero -verify -seq 1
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

# NARROWED GATES
# The output FIFO and the register file against their copies before the entry and control gates
# were narrowed, from git and renamed. The fault variants leave out a case in which the gate must
# open (a word held back by out_ready, a handshake not yet armed) and must fail the BMC.
GATING_BASE = c6e5d97

formal-gating:
	mkdir -p $(FORMAL)/fault
	git show $(GATING_BASE):rtl/tof_output_fifo.sv \
	  | sed 's/^module tof_output_fifo /module tof_output_fifo_previous /' > $(FORMAL)/tof_output_fifo_previous.sv
	git show $(GATING_BASE):rtl/tof_registers.sv \
	  | sed 's/^module tof_registers /module tof_registers_previous /' > $(FORMAL)/tof_registers_previous.sv
	grep -q '^module tof_output_fifo_previous ' $(FORMAL)/tof_output_fifo_previous.sv
	grep -q '^module tof_registers_previous ' $(FORMAL)/tof_registers_previous.sv
	sed 's/(stored || out_valid)/(stored)/' rtl/tof_output_fifo.sv > $(FORMAL)/fault/tof_output_fifo.sv
	! cmp -s rtl/tof_output_fifo.sv $(FORMAL)/fault/tof_output_fifo.sv
	sed 's#^rtl/tof_output_fifo.sv#$(FORMAL)/fault/tof_output_fifo.sv#' tests/formal/fifo_gating.sby > $(FORMAL)/fault/fifo_gating.sby
	sed 's/(!armed || request_seen/(request_seen/' rtl/tof_registers.sv > $(FORMAL)/fault/tof_registers.sv
	! cmp -s rtl/tof_registers.sv $(FORMAL)/fault/tof_registers.sv
	sed 's#^rtl/tof_registers.sv#$(FORMAL)/fault/tof_registers.sv#' tests/formal/control_gating.sby > $(FORMAL)/fault/control_gating.sby
	$(call formal_tasks,fifo_gating)
	$(call formal_tasks,control_gating)

# GATE RESET TERMS
# The compute stages against a copy whose candidate gate has its reset term inverted, so that it is
# open in every cycle outside reset, and every table bank's MEN against its SRAM gate's enable, which
# shows that the gate's reset term adds only edges at which the SRAM does nothing. The fault variants
# close the candidate gate outside reset and leave the waiting ring access out of a bank gate's
# enable, and must fail the BMC.
formal-gate-reset:
	mkdir -p $(FORMAL)/fault
	sed 's/^module tof_clock_gate /module tof_clock_gate_variant /; s/assign open = enable | ~rst_n;/assign open = enable | rst_n;/' \
	  rtl/tof_clock_gate.sv > $(FORMAL)/tof_clock_gate_variant.sv
	grep -q 'assign open = enable | rst_n;' $(FORMAL)/tof_clock_gate_variant.sv
	sed 's/^module tof_compute /module tof_compute_variant /; s/^  tof_clock_gate u_candidate_gate (/  tof_clock_gate_variant u_candidate_gate (/' \
	  rtl/tof_compute.sv > $(FORMAL)/tof_compute_variant.sv
	grep -q '^  tof_clock_gate_variant u_candidate_gate ($$' $(FORMAL)/tof_compute_variant.sv
	sed 's/assign open = enable | rst_n;/assign open = ~rst_n;/' $(FORMAL)/tof_clock_gate_variant.sv > $(FORMAL)/fault/tof_clock_gate_variant.sv
	! cmp -s $(FORMAL)/tof_clock_gate_variant.sv $(FORMAL)/fault/tof_clock_gate_variant.sv
	sed 's#^build/formal/tof_clock_gate_variant.sv#$(FORMAL)/fault/tof_clock_gate_variant.sv#' tests/formal/candidate_gate.sby > $(FORMAL)/fault/candidate_gate.sby
	sed 's/bank_due\[b\]   = event_bank\[b\] | (access_waiting & access_bank\[b\]);/bank_due[b]   = event_bank[b];/' \
	  rtl/tof_calibration.sv > $(FORMAL)/fault/tof_calibration.sv
	! cmp -s rtl/tof_calibration.sv $(FORMAL)/fault/tof_calibration.sv
	sed 's#^rtl/tof_calibration.sv#$(FORMAL)/fault/tof_calibration.sv#' tests/formal/bank_gate.sby > $(FORMAL)/fault/bank_gate.sby
	$(call formal_tasks,candidate_gate)
	$(call formal_tasks,bank_gate)

# MBIST ADDRESS OUTSIDE RUN
# The engine against a copy whose address toggles bit 1 at every guard and drain edge. Every output
# must be equal, the SRAM addresses whenever their enables are high. The fault variant toggles in
# the run step instead, which reorders the accesses, and must fail the BMC.
formal-mbist-address:
	mkdir -p $(FORMAL)/fault
	sed 's/^module tof_mbist /module tof_mbist_variant /; s/^          case (step)$$/          if (step != RUN) address <= address ^ 9'"'"'d2;\n          case (step)/' \
	  rtl/tof_mbist.sv > $(FORMAL)/tof_mbist_variant.sv
	grep -q 'if (step != RUN) address <= address ^ 9'"'"'d2;' $(FORMAL)/tof_mbist_variant.sv
	sed 's/if (step != RUN) address/if (step == RUN) address/' $(FORMAL)/tof_mbist_variant.sv > $(FORMAL)/fault/tof_mbist_variant.sv
	! cmp -s $(FORMAL)/tof_mbist_variant.sv $(FORMAL)/fault/tof_mbist_variant.sv
	sed 's#^build/formal/tof_mbist_variant.sv#$(FORMAL)/fault/tof_mbist_variant.sv#' tests/formal/mbist_address.sby > $(FORMAL)/fault/mbist_address.sby
	$(call formal_tasks,mbist_address)

# DROP COUNT GATE
# The link ingress with its drop count and parity flag cut from the link side. The harness drives
# them with a count that changes between core edges no faster than the link clock allows, and
# near an edge each synchroniser's first flop takes the old or the new value. The fault variants
# leave the settle flag or the parity term out of the gate's enable and must fail the BMC.
formal-drop-gate:
	mkdir -p $(FORMAL)/fault/drop_gate $(FORMAL)/fault/drop_gate_parity
	sed 's/(drop_parity_changed | drop_settle | (drop_gray_core/(drop_parity_changed | (drop_gray_core/' \
	  rtl/tof_link_ingress.sv > $(FORMAL)/fault/drop_gate/tof_link_ingress.sv
	! cmp -s rtl/tof_link_ingress.sv $(FORMAL)/fault/drop_gate/tof_link_ingress.sv
	sed 's#^rtl/tof_link_ingress.sv#$(FORMAL)/fault/drop_gate/tof_link_ingress.sv#' tests/formal/drop_gate.sby > $(FORMAL)/fault/drop_gate.sby
	sed 's/(drop_parity_changed | drop_settle | (drop_gray_core/(drop_settle | (drop_gray_core/' \
	  rtl/tof_link_ingress.sv > $(FORMAL)/fault/drop_gate_parity/tof_link_ingress.sv
	! cmp -s rtl/tof_link_ingress.sv $(FORMAL)/fault/drop_gate_parity/tof_link_ingress.sv
	sed 's#^rtl/tof_link_ingress.sv#$(FORMAL)/fault/drop_gate_parity/tof_link_ingress.sv#' tests/formal/drop_gate.sby > $(FORMAL)/fault/drop_gate_parity.sby
	rm -rf $(FORMAL)/fault/drop_gate_parity_bmc
	$(FORMAL_SBY) --prefix $(FORMAL)/fault/drop_gate_parity $(FORMAL)/fault/drop_gate_parity.sby bmc > $(FORMAL)/fault/drop_gate_parity_bmc.log 2>&1 || true
	grep -E 'failed assertion|DONE' $(FORMAL)/fault/drop_gate_parity_bmc.log
	grep -q '^FAIL' $(FORMAL)/fault/drop_gate_parity_bmc/status || { echo "FORMAL FAIL drop_gate parity fault not found"; exit 1; }
	$(call formal_tasks,drop_gate)

# HELD REQUEST
# The ring node with the core's reset and answer free. While req is high, the held request must
# equal the command bit, address and data of the frame loaded last, and a load must only start an
# access. The fault variant lets the clear win over a load at the same edge and must fail the BMC.
# The three mutations of the clear branch that survive the mutants item (the hold path's write
# bit toggled, the write bit set by the clear and held at one, the data left out of the clear)
# must pass the same proof, which shows that they change nothing the core samples.
formal-held-request:
	mkdir -p $(FORMAL)/fault/held_request
	sed 's/^    if (held_load) begin$$/    if (held_load \&\& !held_clear) begin/' rtl/tof_ring_node.sv > $(FORMAL)/fault/held_request/tof_ring_node.sv
	! cmp -s rtl/tof_ring_node.sv $(FORMAL)/fault/held_request/tof_ring_node.sv
	sed 's#^rtl/tof_ring_node.sv#$(FORMAL)/fault/held_request/tof_ring_node.sv#' tests/formal/held_request.sby > $(FORMAL)/fault/held_request.sby
	$(call formal_tasks,held_request)
	for variant in write_toggled write_set data_kept; do \
	  mkdir -p $(FORMAL)/survivor/$$variant; \
	  sed -f tests/formal/held_survivors/$$variant.sed rtl/tof_ring_node.sv > $(FORMAL)/survivor/$$variant/tof_ring_node.sv; \
	  ! cmp -s rtl/tof_ring_node.sv $(FORMAL)/survivor/$$variant/tof_ring_node.sv || exit 1; \
	  sed "s#^rtl/tof_ring_node.sv#$(FORMAL)/survivor/$$variant/tof_ring_node.sv#" tests/formal/held_request.sby \
	    > $(FORMAL)/survivor/$$variant.sby; \
	  for task in prove bmc; do \
	    rm -rf $(FORMAL)/survivor/$${variant}_$$task; \
	    $(FORMAL_SBY) --prefix $(FORMAL)/survivor/$$variant $(FORMAL)/survivor/$$variant.sby $$task \
	      > $(FORMAL)/survivor/$${variant}_$$task.log 2>&1; \
	    grep -q '^PASS' $(FORMAL)/survivor/$${variant}_$$task/status \
	      || { echo "FORMAL FAIL held_request survivor $$variant $$task"; exit 1; }; \
	  done; \
	  echo "FORMAL PASS held_request survivor $$variant"; \
	done
