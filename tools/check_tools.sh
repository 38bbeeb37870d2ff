#!/usr/bin/env bash
set -euo pipefail

for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

gatesyn --version | head -n 1
laypnr -version | head -n 1
poppy --version | head -n 1
eqcheck --version | head -n 1
