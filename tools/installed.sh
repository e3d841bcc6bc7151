#!/usr/bin/env bash
# Fails when a tool of the flow is missing: these come with the machine and are not installed by CI.
missing=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad sta klayout; do
  if ! command -v "$tool" > /dev/null; then
    echo "tools: $tool is not installed"
    missing=1
  fi
done
exit $missing
