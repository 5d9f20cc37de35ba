# Tools that CI runs

.PHONY: tools-check

# Stop at once when one is missing
tools-check:
	@for tool in gatesyn laypnr eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "$$tool: $$(command -v $$tool)"; \
	done
