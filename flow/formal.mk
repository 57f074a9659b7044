include flow/formal_cuts.mk

.PHONY: formal formal-case
formal: formal-cuts
formal-case: formal-cuts-case
