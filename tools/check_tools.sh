#!/usr/bin/env bash
# Tools that the build needs
set -euo pipefail

# Check each command and print its version
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys klayout; do
  if ! command -v "$tool" > /dev/null; then
    echo "tools: $tool is not installed"
    exit 1
  fi
done
# The fill and density scripts read layouts through KLayout's Python module
if ! python3 -c "import klayout.db, klayout.lay" 2> /dev/null; then
  echo "tools: python3 ($(command -v python3)) has no klayout module"
  exit 1
fi
echo "tools: gatesyn $(gatesyn --version 2>&1 | head -n 1)"
echo "tools: laypnr $(laypnr -version 2>&1 | head -n 1)"
echo "tools: eqcheck $(eqcheck --version 2>&1 | head -n 1)"
echo "tools: signoff $(signoff --version 2>&1 | head -n 1)"
