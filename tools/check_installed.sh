#!/usr/bin/env bash
# The machine image's tools that nothing can install; a missing one fails CI
status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator yosys openroad sta klayout; do
  command -v "$tool" >/dev/null || { echo "required tool $tool is not installed"; status=1; }
done
exit $status
