#!/usr/bin/env bash
set -euo pipefail

# The kit models its RVT cells alone. The LVT and SLVT cells behave alike, so they get copies of these
# models under their own names, without the primitives, which the RVT files already define.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
folder=${1:?usage: tools/cell_models.sh FOLDER [PREFIX]}
rm -rf "$folder"
mkdir -p "$folder"

# Cells whose names start with PREFIX are left out, for a run that brings models of its own for them.
without=${2:-}

list=()
for file in "$models"/asap7sc7p5t_*_RVT_*.v; do
    if [ -n "$without" ]; then
        awk -v prefix="$without" '$1 == "module" && index($2, prefix) == 1 {skip = 1} !skip {print} \
            skip && $1 == "endmodule" {skip = 0}' "$file" > "$folder/$(basename "$file")"
        file=$folder/$(basename "$file")
    fi
    list+=("$file")
    for vt in L SL; do
        copy=$folder/$(basename "$file" | sed "s/_RVT_/_${vt}VT_/")
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" -e '/^primitive/,/^endprimitive/d' "$file" > "$copy"
        list+=("$copy")
    done
done
test "${#list[@]}" -eq 15
if [ -n "$without" ] && cat "${list[@]}" | grep -q "^module $without"; then
    echo "cell_models: cells starting with $without are still there"
    exit 1
fi

# Tap and filler cells have no function.
list+=("$models/empty.v")
printf -- '-v %s\n' "${list[@]}" > "$folder/cells.f"
