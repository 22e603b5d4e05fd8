#!/bin/sh
# Andijan-LSU libraries for the final timing sessions

# The kit's clock gates carry their CLK to GCLK fall arc only when "ENA + !ENA*SE" holds, and OpenSTA then passes no
# clock edge through a gate whose SE is held at 1, so in the shift mode every register behind a gate went untimed.
# The final timing sessions read copies of the sequential libraries without that condition, as the sign-off command
# times them; every other library is linked unchanged.
set -eu
kit=$1
out=$2
rm -rf "$out"
mkdir -p "$out/lib/NLDM"
ln -s "$kit/setRC.tcl" "$out/setRC.tcl"
for file in "$kit"/lib/NLDM/*; do
    name=$(basename "$file")
    case $name in
    asap7sc7p5t_SEQ_*.lib)
        awk '{
            if (previous ~ /timing_type : combinational_fall;/ && $0 ~ /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/) print "        "
            else print
            previous = $0
        }' "$file" > "$out/lib/NLDM/$name"
        ;;
    *)
        ln -s "$file" "$out/lib/NLDM/$name"
        ;;
    esac
done
removed=$(cat "$kit"/lib/NLDM/asap7sc7p5t_SEQ_*.lib | grep -c 'when : "(ENA) + (!ENA \* SE)"')
left=$(cat "$out"/lib/NLDM/asap7sc7p5t_SEQ_*.lib | grep -c 'when : "(ENA) + (!ENA \* SE)"')
echo "timing_kit: $((removed - left)) clock-gate fall arcs freed of their enable condition"
[ $((removed - left)) -gt 0 ] || { echo "timing_kit: no clock-gate arc found"; exit 1; }
