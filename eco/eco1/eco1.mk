# ECO 1
# Rules of the OVERFLOWS change on release 1.2, kept outside the build and
# the landing test. The patches apply to the sources of commit 1e8352a:
#   make -f Makefile -f eco/eco1/eco1.mk test-eco1
ECO1_SOURCES := rtl models model tb tests designs signoff views doc flow constraints
ECO1_DIR := build/eco1/src
ECO1_CHECKS := lock,design,bench

.PHONY: eco1-sources
eco1-sources:
	rm -rf $(ECO1_DIR)
	mkdir -p $(ECO1_DIR)
	cp -r $(ECO1_SOURCES) $(ECO1_DIR)/
	cd $(ECO1_DIR) && patch -p1 -s < $(CURDIR)/eco/eco1/rtl.patch && patch -p1 -s < $(CURDIR)/eco/eco1/bench.patch
	ln -s ../.. $(ECO1_DIR)/build

test-eco1: eco1-sources
	$(call timed,cd $(ECO1_DIR) && python3 -m pytest -q tests && \
	  signoff run signoff/dlt_cluster_eco1.toml --only $(ECO1_CHECKS) -j $(SIGNOFF_CORES) --out $(CURDIR)/$(CI_OUT)/eco1.function && \
	  sh tests/eco1/run_wrap.sh)

