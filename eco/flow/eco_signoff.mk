# Release 1.2 sign-off

ECO_SIGNOFF := build/signoff/fmu_top_eco
ECO_OWN := build/own/fmu_top_eco

# Own-check inputs of the ECO'd top
# The partition's inputs stay the partition's.
ECO_OWN_INPUTS := OWN_TOP_SIGNOFF=$(ECO_SIGNOFF) OWN_TOP_DB=$(ECO_BUILD)/final.odb OWN_TOP_GDS=$(ECO_BUILD)/final.gds \
  OWN_TOP_NETLIST=$(ECO_BUILD)/final.v OWN_TOP_SYNTH=$(ECO_BUILD)/synth.v OWN_TOP_SOURCE=$(ECO_SRC)

.PHONY: eco-synthesized eco-laid-out signoff-eco-clear signoff-eco signoff-eco-views eco-own-run eco-targets

# Patch and synthesize the sources beside the ECO stage
eco-synthesized: top-built
	$(MAKE) eco-source
	$(MAKE) eco-synth

# Run the ECO stage on the top's final database
eco-laid-out: top-built
	$(MAKE) eco-layout

# Clear the last ECO run's netlist and parasitics, so that the own checks
# wait for this run's
# The ECO's sign-off reads the partition's report, as the top's does.
signoff-eco-clear: eco-synthesized eco-laid-out signoff-part
	@mkdir -p build/signoff
	rm -f build/signoff/fmu_top_eco.verdict
	rm -rf $(ECO_SIGNOFF)/layout $(ECO_SIGNOFF)/parasitics

signoff-eco: signoff-eco-clear
	signoff run signoff/fmu_top_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF) \
	  || echo "signoff fmu_top_eco did not pass, see $(ECO_SIGNOFF)" > build/signoff/fmu_top_eco.verdict

# Write the released top's views beside the sign-off runs
signoff-eco-views: eco-laid-out
	$(MAKE) views

# Run the own checks on the ECO'd top
eco-own-run: signoff-eco-clear signoff-eco-views
	@mkdir -p $(ECO_OWN)
	rm -f $(ECO_OWN)/status
	status=0; \
	WAIT_OUT=$(ECO_SIGNOFF) WAIT_SINCE=$(ECO_BUILD)/final.gds scripts/wait_extraction.sh \
	  && $(ECO_OWN_INPUTS) OWN_LOGS=$(ECO_OWN) scripts/own_checks.sh || status=1; \
	echo $$status > $(ECO_OWN)/status

# Judge the three sign-off runs and the own checks
eco-targets: signoff-top signoff-eco eco-own-run
	status=0; \
	if [ "$$(cat $(ECO_OWN)/status 2>/dev/null)" != 0 ]; then echo "own checks of the ECO'd top did not pass, see $(ECO_OWN)"; status=1; fi; \
	for level in fmu_part fmu_top fmu_top_eco; do \
	  if [ -s build/signoff/$$level.verdict ]; then cat build/signoff/$$level.verdict; status=1; fi; \
	done; \
	exit $$status
