include flow/platform.mk
include flow/synth.mk
include flow/pnr.mk

# OWN MEMORY VIEWS
# The committed views must equal what the generator writes now.
.PHONY: views
views:
	@rm -rf build/views
	$(PYTHON) tools/gen_ram2p.py --root build/views
	@status=0; \
	for file in views/dlt_ram2p_128x64.lef views/dlt_ram2p_128x64.lib models/dlt_ram2p_128x64.sv; do \
	  if ! cmp -s build/views/$$file $$file; then echo "views: $$file differs from tools/gen_ram2p.py's output"; status=1; fi; \
	done; \
	exit $$status

# PROTOCOL MODELS
# Run by hand, outside CI.
.PHONY: model
model:
	model/murphi/run.sh
