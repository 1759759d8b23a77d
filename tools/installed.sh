#!/usr/bin/env bash
# Fails unless every tool that the flow calls is installed.
missing=""
for tool in gatesyn laypnr eqcheck poppy openroad signoff verilator; do
    command -v "$tool" >/dev/null 2>&1 || missing="$missing $tool"
done
[ -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2" ] || missing="$missing flow:${FLOW_HOME:-/opt/orfs/flow}"
[ -d "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram" ] || missing="$missing pdk:${PDK_ROOT:-/opt/pdk}/ihp-sg13g2"
if [ -n "$missing" ]; then
    echo "not installed:$missing"
    exit 1
fi
