# SIGN-OFF
# make signoff rebuilds every level to GDS from the committed files, runs the sign-off command on the
# partition and then on the top, which reads the partition's verdict, and then our own scripts. Every
# step runs even after a failure, and the count is printed at the end.
OWN_CHECKS := flat-timing flat-timing-lane-fault clock-tree-report gray-table utilization fourstate scan-shift-ffc_stripe scan-shift-mahogany_ffc \
  antenna-gds antenna-gds-fault
# The flow's power reports follow; the top's activity bench takes about 40 minutes to build.
SIGNOFF_STEPS := signoff-ffc_stripe signoff-mahogany_ffc $(OWN_CHECKS) power-ffc_stripe power-mahogany_ffc

.PHONY: signoff $(SIGNOFF_STEPS)
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "==== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "==== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A level passes here on SIGNOFF PASS only. OPEN means that every failure is listed in tb/pending.
define signoff_level
	@mkdir -p build/signoff
	signoff run signoff/$(1).toml -j $(THREADS) 2>&1 | tee build/signoff/$(1).log
	@tail -n 1 build/signoff/$(1).log | grep -q '^SIGNOFF PASS'
endef

signoff-ffc_stripe: build/ffc_stripe/final.gds build/ffc_stripe/final.odb build/ffc_stripe/1_synth.v
	$(call signoff_level,ffc_stripe)

signoff-mahogany_ffc: build/mahogany_ffc/final.gds build/mahogany_ffc/final.odb build/mahogany_ffc/1_synth.v $(ABSTRACT)
	$(call signoff_level,mahogany_ffc)
