.PHONY: check-make-graph

# SIGN-OFF GRAPH
# The commands that make signoff and make release would run from a clean checkout, read with make -n on an
# empty build folder.
check-make-graph:
	@checks/make_graph.sh $(MAKE)

CI_TARGETS += check-make-graph
