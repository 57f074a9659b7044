include flow/formal_cuts.mk
include flow/formal_merge.mk

.PHONY: formal formal-case
formal: formal-cuts formal-merge
formal-case: formal-cuts-case formal-merge-case
