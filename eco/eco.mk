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

ECO1_BENCH_BUILD := build/eco1/bench
ECO1_BENCH_VARS = BENCH_BUILD=$(ECO1_BENCH_BUILD) BENCH_DESIGN=eco/design.json \
  BENCH_RTL="$(ECO1_SRC)/rtl/lf_pkg.sv $$(ls $(ECO1_SRC)/rtl/*.sv | grep -v /lf_pkg.sv | tr '\n' ' ') $$(ls $(ECO1_SRC)/models/*.sv | tr '\n' ' ')" \
  BENCH_TB="$(addprefix $(ECO1_SRC)/tb/,lf_ref_model.sv lf_tb_env.sv lionfish_dcc_tb.sv)"

.PHONY: eco1-bench eco1-bench-one

# Run the bench runs of eco/design.json on the patched sources
eco1-bench: eco1-src
	$(MAKE) -f tests/bench.mk bench $(ECO1_BENCH_VARS)

# Run one test of the patched bench, for example make eco1-bench-one ARGS="+test=retry_wb +trace"
eco1-bench-one: eco1-src
	$(MAKE) -f tests/bench.mk bench-one $(ECO1_BENCH_VARS)
