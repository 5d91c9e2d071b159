#!/usr/bin/env bash
# Install what the build and the checks use
set -euo pipefail

# Debian packages
packages=(make python3 rsync gawk rumur)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ "${#missing[@]}" -gt 0 ]; then
  echo "install_deps: apt-get install ${missing[*]}"
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

# Tools of the machine image, which no package provides
status=0
for tool in signoff yosys openroad verilator iverilog klayout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "install_deps: $tool is not on PATH"
    status=1
  fi
done
for variable in FLOW_HOME PDK_ROOT; do
  if [ -z "${!variable:-}" ]; then
    echo "install_deps: $variable is not set"
    status=1
  fi
done
exit "$status"
