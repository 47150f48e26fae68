SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

include tools/tools.mk
-include mk/sim.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/ci.mk

.PHONY: help
help:
	@echo "make test      checks run by CI"
	@echo "make model     protocol models"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
