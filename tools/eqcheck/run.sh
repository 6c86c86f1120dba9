#!/usr/bin/env bash
# Words: the netlist, the synthesis stages, the work folder, "scan" for a netlist with
# stitched chains, then the RTL sources.
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work="$3"
kind="$4"
shift 4
sources=$(realpath "$@")
here=$(dirname "$(realpath "$0")")
budget=${EQUIV_BUDGET:-1800}

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/st"
mkdir -p "$work/ref" "$work/net"
cp -r "$stages" "$work/st"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
    libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_words=()
for library in "${libraries[@]}"; do
    lib_words+=(--lib "$library")
done

# REFERENCE AND NETLIST
# Scan outputs are rewired by the stitching, so they are compared in neither design,
# and the chains are held in functional mode by the scan enable.
remove=()
constants=""
cp "$netlist" "$work/net/netlist.v"
if [ "$kind" = scan ]; then
    remove=(--remove-port scan_out)
    constants="constants: {scan_en: 0}"
    perl -0 -pi -e 's/,\s*scan_out\s*\)/)/; s/^(\s*)output(\s*\[7:0\]\s*scan_out\s*;)/$1wire$2/m' "$work/net/netlist.v"
fi
gatesyn ref --top fcrx "${lib_words[@]}" "${remove[@]}" --findings "$work/ref/findings.txt" \
    -o "$work/ref/ref.v" $sources > "$work/ref/ref.log" 2>&1

# JOB
quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${quoted%, }|" -e "s|@BUDGET@|$budget|" "$here/job.yaml" > "$work/job.yaml"
if [ -n "$constants" ]; then
    echo "$constants" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$?
tail -5 eqcheck.out
exit $status
