# Restart results table from the bench's own lines, one per clock stop.
# Included by the project Makefile.

RESTART_BENCH ?= build/restart_bench
RESTART_TABLE ?= doc/restart_results.rst
BENCH_INPUTS := rtl tb tests designs model

.PHONY: restart-table

# The table is written even when a run fails, so that its lines show, and
# the target then fails with the bench.
restart-table:
	@status=0; \
	taskset -c $(CPUS) signoff run signoff/tpr_top.toml --only design,bench --out $(RESTART_BENCH) || status=1; \
	commit=$$(git rev-parse --short HEAD); \
	test -z "$$(git status --porcelain -- $(BENCH_INPUTS))" || commit="$$commit with local changes"; \
	$(PYTHON) flow/check/restart_table.py $(RESTART_BENCH)/bench --commit "$$commit" --output $(RESTART_TABLE) || status=1; \
	exit $$status
