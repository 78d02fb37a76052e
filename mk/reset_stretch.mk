# bounded proof that the core reset lasts eight edges after every pulse, on the RTL alone
STRETCH_DIR ?= $(BUILD_DIR)/reset_stretch
STRETCH_CASES = $(sort $(wildcard tests/cases/reset_stretch/*.patch))

.PHONY: reset-stretch reset-stretch-selftest

reset-stretch:
	sh scripts/reset_stretch/run.sh rtl $(STRETCH_DIR)

# the RTL must pass, and each copy with a case of tests/cases/reset_stretch applied must fail with a short reset
reset-stretch-selftest:
	@mkdir -p $(STRETCH_DIR)/selftest
	@failed=0; \
	if sh scripts/reset_stretch/run.sh rtl $(STRETCH_DIR)/selftest/rtl > $(STRETCH_DIR)/selftest/rtl.log 2>&1; then \
	  echo "selftest rtl: pass as expected"; \
	else \
	  echo "selftest rtl: fail, expected pass, see $(STRETCH_DIR)/selftest/rtl.log"; failed=1; \
	fi; \
	for patch in $(STRETCH_CASES); do \
	  case=$$(basename $$patch .patch); \
	  copy=$(STRETCH_DIR)/selftest/$$case; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/; \
	  if ! (cd $$copy && patch -s -p1 < $(CURDIR)/$$patch); then \
	    echo "selftest $$case: the case does not apply"; failed=1; continue; \
	  fi; \
	  if sh scripts/reset_stretch/run.sh $$copy/rtl $$copy/out > $$copy/check.log 2>&1; then \
	    echo "selftest $$case: pass, expected fail"; failed=1; \
	  elif grep -q "the core reset ends after [0-7] edges" $$copy/check.log; then \
	    echo "selftest $$case: fail as expected ($$(grep -o 'ends after [0-7] edges' $$copy/check.log))"; \
	  else \
	    echo "selftest $$case: fail for another reason, see $$copy/check.log"; failed=1; \
	  fi; \
	done; \
	[ $$failed = 0 ] && echo "reset-stretch-selftest: every case gave what it should" || \
	  { echo "reset-stretch-selftest: FAIL"; exit 1; }
