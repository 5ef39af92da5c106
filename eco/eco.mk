# ECO 1: read retry on the routed database of release 1.2

ECO1_SRC := build/eco1/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))

.PHONY: eco1-src

# Copy the release's RTL, models and testbench and apply the ECO's patches
eco1-src:
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl models tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
