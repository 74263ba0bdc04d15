#!/usr/bin/env bash
# The team's tools must be on the path before any build
for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
