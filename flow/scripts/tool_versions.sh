#!/bin/sh
# Each tool that builds or judges a layout: its version line and a checksum
# of the program that PATH gives.
for tool in openroad yosys sta signoff klayout iverilog verilator; do
  path=$(command -v $tool) || { echo "$tool not found"; continue; }
  case $tool in
    openroad) version=$($tool -version 2>&1 | head -1) ;;
    yosys) version=$($tool -V 2>&1 | head -1) ;;
    sta) version=$($tool -version 2>&1 | head -1) ;;
    klayout) version=$($tool -v 2>&1 | head -1) ;;
    iverilog) version=$($tool -V 2>&1 | head -1) ;;
    *) version=$($tool --version 2>&1 | head -1) ;;
  esac
  sum=$(sha256sum "$(readlink -f "$path")" | cut -c1-16)
  echo "$tool | $version | $sum"
done
echo "platform | $(sha256sum "$FLOW_HOME/platforms/asap7/config.mk" | cut -c1-16)"
