MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: model model-tools
model:
	$(MAKE) -C $(MODEL_DIR)

# the model checker, installed when it is missing
model-tools:
	$(MAKE) -s -C $(MODEL_DIR) tools
