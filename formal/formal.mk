# Formal proofs

FORMAL_BUILD := $(abspath $(BUILD))/formal
FORMAL_TIMEOUT ?= 300
FORMAL_FAULT_TIMEOUT ?= 900

# Equivalence of a mutated RTL copy with the RTL, one proof for each mutant that the bench cannot see
MUTANT_PROOFS := fill_kept write_previous class_base first_of_tile special_infinite

# Properties that a mutant proof takes as an assumption
GUARANTEE_PROOFS := push_into_free

.PHONY: proofs proof-faults $(addprefix proof-,$(MUTANT_PROOFS) $(GUARANTEE_PROOFS)) \
  $(addprefix proof-fault-,$(MUTANT_PROOFS))

# Every proof, the lane's saturating add included; a failure or a time-out fails the target
proofs: formal $(addprefix proof-,$(GUARANTEE_PROOFS) $(MUTANT_PROOFS))
	@echo "proofs: PASS"

$(addprefix proof-,$(GUARANTEE_PROOFS)): proof-%:
	@mkdir -p $(FORMAL_BUILD)
	@echo "proof $*: running"
	@start=$$(date +%s); \
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f $*.sby --prefix $(FORMAL_BUILD)/$* > $(FORMAL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E 'summary: .*(failed|returned)|DONE' $(FORMAL_BUILD)/$*.log | sed 's/^SBY *[0-9:]* *//'; \
	test $$status -eq 0 || { echo "proof $*: FAIL (status $$status, log $(FORMAL_BUILD)/$*.log)"; exit 1; }; \
	echo "proof $*: PASS after $$(( $$(date +%s) - start )) s"

$(addprefix proof-,$(MUTANT_PROOFS)): proof-%:
	@mkdir -p $(FORMAL_BUILD)/mutants
	@echo "proof $*: running"
	@$(PYTHON) formal/mutate.py $* $(FORMAL_BUILD)/mutants/$*
	@start=$$(date +%s); \
	cd formal && MUTANT_DIR=$(FORMAL_BUILD)/mutants/$* timeout $(FORMAL_TIMEOUT) \
	  sby -f $*.sby --prefix $(FORMAL_BUILD)/$* > $(FORMAL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E 'summary: .*(failed|returned)|DONE' $(FORMAL_BUILD)/$*.log | sed 's/^SBY *[0-9:]* *//'; \
	test $$status -eq 0 || { echo "proof $*: FAIL (status $$status, log $(FORMAL_BUILD)/$*.log)"; exit 1; }; \
	echo "proof $*: PASS after $$(( $$(date +%s) - start )) s"

# Each mutant proof run on a change that does reach an output must end without a pass, and within its time
proof-faults: $(addprefix proof-fault-,$(MUTANT_PROOFS))
	@echo "proof-faults: PASS, every proof refused its fault"

$(addprefix proof-fault-,$(MUTANT_PROOFS)): proof-fault-%:
	@mkdir -p $(FORMAL_BUILD)/faults
	@echo "fault $*: running"
	@$(PYTHON) formal/mutate.py $* $(FORMAL_BUILD)/faults/$* --fault
	@cd formal && MUTANT_DIR=$(FORMAL_BUILD)/faults/$* timeout $(FORMAL_FAULT_TIMEOUT) \
	  sby -f $*.sby --prefix $(FORMAL_BUILD)/fault_$* > $(FORMAL_BUILD)/fault_$*.log 2>&1; \
	status=$$?; \
	grep -E 'summary: .*(failed|returned)|DONE' $(FORMAL_BUILD)/fault_$*.log | sed 's/^SBY *[0-9:]* *//'; \
	if [ $$status -eq 0 ]; then echo "fault $*: FAIL, the proof passed on its fault"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "fault $*: FAIL, the proof ran out of time"; exit 1; fi; \
	if ! grep -qE 'DONE \((FAIL|UNKNOWN)' $(FORMAL_BUILD)/fault_$*.log; then \
	  echo "fault $*: FAIL, the proof did not run (log $(FORMAL_BUILD)/fault_$*.log)"; exit 1; fi; \
	echo "fault $*: proof refused the fault, as it must"
