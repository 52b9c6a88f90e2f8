# Equivalence of the placed netlist with the RTL

EQCHECK ?= eqcheck
EQUIV := build/equiv
EQUIV_JOB := tools/equiv.yaml
SCAN_OUTPUTS := scan_out

.PHONY: equiv

# Run in the resolved folder, because eqcheck refuses a path through a link and inputs beside its job
equiv: $(PLACE)/vpa.v $(SYNTH)/vpa.v $(EQUIV_JOB) scripts/remove_ports.py
	$(if $(RTL_INCLUDES),$(error the reference takes no include folders: $(RTL_INCLUDES)))
	@echo "equivalence: $(PLACE)/vpa.v against the RTL"
	@mkdir -p $(EQUIV)
	@set -e; \
	run=$$(realpath $(EQUIV))/run; \
	rm -rf $$run; \
	mkdir -p $$run/inputs; \
	echo "  reference from $(words $(RTL_FILES)) files, $(SCAN_OUTPUTS) removed"; \
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port $(SCAN_OUTPUTS) \
	    -o $$run/inputs/reference.v --findings $$run/inputs/findings.txt $(RTL_FILES) > $$run/reference.log 2>&1 \
	    || { tail -20 $$run/reference.log; exit 1; }; \
	grep -vE '^(wire|memory|module|file|box) ' $$run/inputs/findings.txt | sed 's/^/  finding: /'; \
	python3 scripts/remove_ports.py $(PLACE)/vpa.v $$run/inputs/netlist.v --top $(TOP) --port $(SCAN_OUTPUTS) \
	    | sed 's/^/  /'; \
	cp -r $(SYNTH)/stages $$run/inputs/stages; \
	liberty=$$(printf "'%s', " $(realpath $(SLOW_LIBS)) | sed 's/, $$//'); \
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$$liberty|" $(EQUIV_JOB) > $$run/job.yaml; \
	cd $$run; \
	start=$$(date +%s); \
	status=0; \
	$(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -o 'Verdict: .*' run.log | sed 's/^/  /' || tail -5 run.log; \
	echo "  eqcheck exit $$status after $$(( $$(date +%s) - start )) s, log in $$run"; \
	test $$status -eq 0
