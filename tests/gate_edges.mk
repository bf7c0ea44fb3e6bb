# Log macro clock edges, included by the Makefile

# Both revisions at the build's SIZE. Each revision runs every case even when the other fails.
gate_edges_env = SIZE=$(SIZE) THREADS=$(THREADS) ECO_RTL_DIR=$(ECO_RTL_DIR)

.PHONY: gate-edges gate-edges-test
gate-edges: eco-rtl
	@status=0; \
	$(gate_edges_env) bash tests/gate_edges/run_gate_edges.sh base || status=1; \
	$(gate_edges_env) bash tests/gate_edges/run_gate_edges.sh eco || status=1; \
	exit $$status

# The base revision must pass and each broken copy of the macro wrapper must fail on an edge
gate-edges-test:
	@$(gate_edges_env) bash tests/gate_edges/run_self_test.sh
