#!/usr/bin/env bash
# Installs what the build and the landing checks use
set -euo pipefail

packages=(make python3 git)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ "${#missing[@]}" -gt 0 ]; then
  apt-get update
  DEBIAN_FRONTEND=noninteractive apt-get install -y --no-install-recommends "${missing[@]}"
fi

# The EDA tools come with the machine and are not in any registry, so a
# missing one stops the run here rather than in the middle of a check.
for tool in signoff openroad sta yosys verilator; do
  command -v "$tool" >/dev/null || { echo "install: $tool is not on PATH"; exit 1; }
done
for tool in $(sed -n 's/^TOOL_COMMANDS *:= *//p' tools/tools.mk); do
  command -v "$tool" >/dev/null || { echo "install: $tool is not on PATH"; exit 1; }
done
test -n "${FLOW_HOME:-}" && test -d "$FLOW_HOME/platforms/asap7" || { echo "install: FLOW_HOME has no asap7 platform"; exit 1; }
echo "install: all tools present"
