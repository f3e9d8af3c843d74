# Low-power revision: mutant proofs

# The proofs run from the revision's copy, so they read its RTL. The memory wrapper's three
# proofs have copies of their own, written against the revision's wrapper, which has a scan_en
# port and the kit's clock gate before the macro; the mutations are the same. The TAP's proof has a
# copy for the TAP with the BIST fixes, whose miter holds done low at power-up as rst_n does.
LOWPOWER_WRAPPER_PROOFS := m90_sram_read_q m99_sram_rdata m101_sram_rdata
MUTANT_PROOFS_LP := $(patsubst m27_tap_bypass,m27_tap_bypass_fixed,\
  $(foreach proof,$(MUTANT_PROOFS),$(if $(filter $(proof),$(LOWPOWER_WRAPPER_PROOFS)),$(proof)_lp,$(proof))))

.PHONY: mutant-proofs-lp
mutant-proofs-lp: lowpower-sources
	@failed=""; for proof in $(MUTANT_PROOFS_LP); do \
	  bash $(LOWPOWER_SOURCE)/tests/mutants/run_proof.sh $$proof $(abspath $(LOWPOWER))/mutant_proofs || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs, low-power revision: failed:$$failed"; exit 1; fi; \
	echo "mutant proofs, low-power revision: $(words $(MUTANT_PROOFS_LP)) of $(words $(MUTANT_PROOFS_LP)) as expected"
