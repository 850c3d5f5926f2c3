SHELL := /bin/bash
.DEFAULT_GOAL := help

# FLOW
-include flow/partition.mk
-include flow/top.mk

.PHONY: help model

help:
	@echo "targets: model, and the flow targets of flow/partition.mk and flow/top.mk"

model:
	$(MAKE) -C model
