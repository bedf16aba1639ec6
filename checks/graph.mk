.PHONY: check-release-dry-run

# RELEASE DRY RUN
# make -n release on an empty build folder, as a clean checkout would run it; fails when make cannot resolve the
# release's graph, and prints make's stop line.
check-release-dry-run:
	@d=$$(mktemp -d); \
	if $(MAKE) --no-print-directory -n release BUILD=$$d/build > $$d/out 2>&1; then \
	    echo "PASS make -n release: $$(wc -l < $$d/out) commands"; rm -rf $$d; \
	else \
	    echo "FAIL make -n release: $$(grep -m1 -F '***' $$d/out || tail -1 $$d/out)"; rm -rf $$d; exit 1; \
	fi

CI_TARGETS += check-release-dry-run
