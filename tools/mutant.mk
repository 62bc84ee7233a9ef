# Equivalence proofs of surviving mutants

MUTANT_OUT ?= build/tests/mutant101
MUTANT_CONTROL_OUT ?= build/tests/mutant101_observable
MUTANT_WALL ?= 900
MUTANT_THREADS ?= 8
MUTANT_UNIT := favg_register
MUTANT_SOURCES := rtl/favg_register.sv rtl/favg_clock_gate.sv

# EQUIV_CELL_LIB and EQUIV_RUN come from tools/equiv.mk, so include this file after it
MUTANT_REF = gatesyn ref --top $(MUTANT_UNIT) --lib $(EQUIV_CELL_LIB)

# The mutant is built with its registers kept by name, and its stages guide both proofs
MUTANT_SYNTH = gatesyn -e "set_thread_count $(MUTANT_THREADS)" "read_liberty $(EQUIV_CELL_LIB)" \
	"set_design_rules -same_polarity" "set_register_policy keep" "set_keep_registers" \
	"read_rtl -top $(MUTANT_UNIT) $(addprefix $(1)/,$(MUTANT_SOURCES))" \
	"synthesize -period 10 -provable -stages $(1)/synth/stages" "write_netlist -flat $(1)/synth/net.v"

# Arguments: patch, output folder, hint file for the claim
define MUTANT_PROOF
	@rm -rf $(2) && mkdir -p $(2)/mutant/synth $(2)/netlist/in $(2)/claim/in

	@# Apply the mutation to a copy of the unit
	@echo "prove-mutant: applying $(1)"
	@tar cf - $(MUTANT_SOURCES) | tar xf - -C $(2)/mutant
	@patch -s -d $(2)/mutant -p1 < $(1)

	@# Write the references of the original and the mutant
	@$(MUTANT_REF) --findings $(2)/claim/in/findings.txt -o $(2)/claim/in/ref.v $(MUTANT_SOURCES) \
		> $(2)/claim/ref.log 2>&1 || { cat $(2)/claim/ref.log; echo "prove-mutant: FAIL, no reference of the original"; exit 1; }
	@$(MUTANT_REF) --findings $(2)/netlist/in/findings.txt -o $(2)/netlist/in/ref.v \
		$(addprefix $(2)/mutant/,$(MUTANT_SOURCES)) \
		> $(2)/netlist/ref.log 2>&1 || { cat $(2)/netlist/ref.log; echo "prove-mutant: FAIL, no reference of the mutant"; exit 1; }

	@# Synthesize the mutant
	@echo "prove-mutant: synthesizing the mutant $(MUTANT_UNIT)"
	@$(call MUTANT_SYNTH,$(2)/mutant) > $(2)/mutant/synth.log 2>&1 || \
		{ tail -n 5 $(2)/mutant/synth.log; echo "prove-mutant: FAIL, synthesis of the mutant"; exit 1; }

	@# Rename the write pointer and the queue rows, so that no proof pairs them by name
	@sed -e 's/\\pixel_write\[/\\mutant_write[/g' -e 's/\\pixel_mem\[/\\mutant_mem[/g' \
		$(2)/mutant/synth/net.v > $(2)/netlist/in/net.v
	@cp $(2)/netlist/in/net.v $(2)/claim/in/net.v

	@# Copy the libraries, the stages, the hints and the jobs
	@for proof in netlist claim; do \
		cp $(EQUIV_CELL_LIB) $(2)/$$proof/in/cells.lib; \
		cp -r $(2)/mutant/synth/stages $(2)/$$proof/in/stages; \
	done
	@cp $(3) $(2)/claim/in/relation.lec
	@sed -e "s/@HINTS@/'in\/stages'/" -e 's/@THREADS@/$(MUTANT_THREADS)/' -e 's/@WALL@/$(MUTANT_WALL)/' \
		tools/mutant101.yaml > $(2)/netlist/job.yaml
	@sed -e "s/@HINTS@/'in\/relation.lec', 'in\/stages'/" -e 's/@THREADS@/$(MUTANT_THREADS)/' -e 's/@WALL@/$(MUTANT_WALL)/' \
		tools/mutant101.yaml > $(2)/claim/job.yaml

	@# Prove the renamed netlist equal to the mutant
	@echo "prove-mutant: netlist against the mutant, at most $(MUTANT_WALL) s"
	@$(call EQUIV_RUN,$(2)/netlist)
	@status=$$(cat $(2)/netlist/status); seconds=$$(cat $(2)/netlist/seconds); \
	if [ $$status -eq 0 ]; then echo "prove-mutant: netlist equal to the mutant ($$seconds s)"; \
	else tail -n 3 $(2)/netlist/eqcheck.out; echo "prove-mutant: FAIL, netlist against the mutant, exit $$status ($$seconds s)"; exit 1; fi

	@# Prove the original equal to the mutant netlist
	@echo "prove-mutant: original against the mutant netlist, at most $(MUTANT_WALL) s"
	@$(call EQUIV_RUN,$(2)/claim)
	@grep -h 'Found difference\|diagnosis:\|Verdict:' $(2)/claim/eqcheck.out | sed 's/^.*\[eqcheck\] /prove-mutant:   /' | cut -c1-600
endef

.PHONY: prove-mutant101 test-prove-mutant101

prove-mutant101:
	$(call MUTANT_PROOF,tests/cases/mutants/mutant101.patch,$(MUTANT_OUT),tools/mutant101.lec)
	@status=$$(cat $(MUTANT_OUT)/claim/status); seconds=$$(cat $(MUTANT_OUT)/claim/seconds); \
	case $$status in \
	0) echo "prove-mutant101: PASS, the mutant is equal to the original from reset ($$seconds s)";; \
	1) echo "prove-mutant101: FAIL, the mutant differs from the original ($$seconds s), see $(MUTANT_OUT)/claim/eqcheck.log"; exit 1;; \
	2) echo "prove-mutant101: FAIL, no answer within $(MUTANT_WALL) s ($$seconds s)"; exit 1;; \
	*) tail -n 5 $(MUTANT_OUT)/claim/eqcheck.out; echo "prove-mutant101: FAIL, the checker could not run, exit $$status ($$seconds s)"; exit 1;; \
	esac

# The same proof of a mutant that restarts the write pointer at 1 must end in a difference
test-prove-mutant101:
	$(call MUTANT_PROOF,tests/cases/mutants/observable101.patch,$(MUTANT_CONTROL_OUT),tools/mutant101.lec)
	@status=$$(cat $(MUTANT_CONTROL_OUT)/claim/status); seconds=$$(cat $(MUTANT_CONTROL_OUT)/claim/seconds); \
	if [ $$status -eq 1 ]; then echo "test-prove-mutant101: PASS, the observable mutant is caught ($$seconds s)"; \
	else echo "test-prove-mutant101: FAIL, the observable mutant is not caught (exit $$status, $$seconds s)"; exit 1; fi
