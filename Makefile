# Reduce engine: build, check and sign-off entry points

SHELL := /bin/bash
.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: test lint model cells synth-bank synth-top check-cells place-bank place-top signoff"
