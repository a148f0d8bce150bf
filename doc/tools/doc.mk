# Generated tables of the integration notes, from the routed levels

.PHONY: integration-tables integration-tables-check

integration-tables:
	$(PYTHON) doc/tools/integration_tables.py --build $(BUILD) --doc doc/integration.rst

# Fails when the notes' tables no longer match the build
integration-tables-check:
	$(PYTHON) doc/tools/integration_tables.py --build $(BUILD) --doc doc/integration.rst --check
