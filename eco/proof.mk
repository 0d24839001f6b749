# SEVEN-EIGHTHS FLAG PROOF
# k-induction of the ECO's fbc_rc, with its registered flag, against the first
# patch, which compares the fullness in the guard cycle as the model does.
# FLAG_PROOF_PATCH applies further patches to the ECO's copy, to show that a
# wrong flag fails (eco/proof/wrong_flag.patch).
FLAG_PROOF_DIR = $(ECO_DIR)/proof
FLAG_PROOF_TIMEOUT ?= 600
FLAG_PROOF_PATCH ?=
FLAG_PROOF_FILES := eco/fbc_rc_first.patch eco/proof/flag.sby eco/proof/flag_miter.sv

.PHONY: eco-flag-proof
eco-flag-proof: $(ECO_SRC)/patched $(FLAG_PROOF_FILES) $(FLAG_PROOF_PATCH)
	rm -rf $(FLAG_PROOF_DIR) && mkdir -p $(FLAG_PROOF_DIR)
	cp $(ECO_SRC)/rtl/fbc_pkg.sv $(ECO_SRC)/rtl/fbc_rc.sv eco/proof/flag.sby eco/proof/flag_miter.sv $(FLAG_PROOF_DIR)/
	cp rtl/fbc_rc.sv $(FLAG_PROOF_DIR)/fbc_rc_first.sv
	patch -s $(FLAG_PROOF_DIR)/fbc_rc_first.sv < eco/fbc_rc_first.patch
	sed -i 's/^module fbc_rc$$/module fbc_rc_first/' $(FLAG_PROOF_DIR)/fbc_rc_first.sv
	for patch in $(FLAG_PROOF_PATCH); do patch -s $(FLAG_PROOF_DIR)/fbc_rc.sv < $$patch || exit 1; done
	@cd $(FLAG_PROOF_DIR); depth=$$(sed -n 's/^depth *//p' flag.sby); begin=$$(date +%s); \
	  timeout -k 10 $(FLAG_PROOF_TIMEOUT) sby -f -j 2 flag.sby > sby.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - begin )); \
	  grep -E "summary: |DONE" sby.log; \
	  result=$$(cut -d' ' -f1 flag_prove/status 2>/dev/null); \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    echo "FLAG PROOF FAIL: time-out after $(FLAG_PROOF_TIMEOUT) s"; exit 1; \
	  elif [ $$status -eq 0 ] && [ "$$result" = PASS ] && grep -q "successful proof by k-induction" sby.log; then \
	    echo "FLAG PROOF PASS: ECO fbc_rc equals the first patch from reset (k-induction, depth $$depth, $$seconds s)"; \
	  else \
	    case "$$result" in FAIL) reason=counterexample;; UNKNOWN) reason=undecided;; "") reason="no result";; *) reason=$$result;; esac; \
	    echo "FLAG PROOF FAIL: $$reason (exit $$status, $$seconds s), see $(FLAG_PROOF_DIR)/sby.log"; exit 1; \
	  fi

# The ECO revision's sign-off runs the proof ahead of its own checks.
eco-signoff: eco-flag-proof
