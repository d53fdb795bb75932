#!/usr/bin/env bash
# Antenna check of a GDS that counts explicit diodes only.
#
# usage: scripts/strict_antenna.sh GDS TOPCELL WORKDIR
#
# The kit's antenna deck takes a net as protected when any diffusion joins
# it, also a driver that joins only through a metal above the one being
# judged, and the sign-off antenna check reads no antenna values for the
# quadrant's abstract. This check writes a copy of the kit's deck into
# WORKDIR at run time, in which a net is protected only by a diode of at
# least the rule's minimum area, runs it on the whole GDS (quadrants and
# macros included) and lists each place where a cumulative metal ratio
# exceeds the kit's limit of 200 with its largest ratio. It exits 1 when any
# place does, and 2 when it cannot run. About 40 minutes and 6 GB on the top. With
# STRICT_REPORT set to an earlier report, only that report is read again.
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL WORKDIR" >&2
  exit 2
fi
gds=$1
top=$2
work=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -r "$gds" ] || { echo "strict antenna: no GDS $gds" >&2; exit 2; }
[ -r "$deck_dir/antenna.drc" ] || { echo "strict antenna: no kit deck in $deck_dir" >&2; exit 2; }
mkdir -p "$work"
# klayout resolves a relative report path against the GDS folder
work=$(cd "$work" && pwd)
deck=$work/strict_antenna.drc
report=$work/strict_antenna.lyrdb
rm -f "$report"
# diode presence counts no more; a diode of more than the minimum area sets
# the net's ratios to 0
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$deck"
for pattern in "{ \"d\" => diode, var =>" "area(d) > 0.16 ? 0 : area(" "put('has_diode', 0)"; do
  grep -qF "$pattern" "$deck" || { echo "strict antenna: the kit's deck changed, edit not applied: $pattern" >&2; exit 2; }
done
if [ -n "${STRICT_REPORT:-}" ]; then
  cp "$STRICT_REPORT" "$report"
else
  klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" > "$work/strict_antenna.log" 2>&1 \
    || { echo "strict antenna: klayout failed, see $work/strict_antenna.log" >&2; exit 2; }
fi
[ -r "$report" ] || { echo "strict antenna: klayout wrote no report" >&2; exit 2; }
"${PYTHON:-python3}" - "$report" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
places = {}
unread = 0
for item in root.iter('item'):
    rule = item.find('category').text.strip("'")
    values = [v.text or '' for v in item.find('values')]
    where = re.search(r'polygon: \(([-\d.]+),([-\d.]+)', values[0]) if values else None
    ratios = [float(m.group(2)) for v in values[1:]
              for m in [re.match(r'\[#(sum_\w+|\w+_ratio)\] float: ([-\d.e]+)', v)] if m]
    if where is None:
        unread += 1
        continue
    x, y = float(where.group(1)), float(where.group(2))
    key = (round(x / 10), round(y / 10))
    place = places.setdefault(key, [x, y, 0.0, set()])
    # an item of a rule without ratios (diode size, well) counts as over
    place[2] = max(place[2], max(ratios) if ratios else float('inf'))
    place[3].add(rule)
if unread:
    print(f'strict antenna: {unread} items without a location')
    sys.exit(2)
for x, y, ratio, rules in sorted(places.values(), key=lambda p: -p[2]):
    print(f'{x:9.1f} {y:9.1f}  ratio {ratio:7.1f}  {" ".join(sorted(rules))}')
over = [p for p in places.values() if p[2] > 200.0]
print(f'strict antenna: {len(over)} places over a ratio of 200')
sys.exit(1 if over else 0)
EOF
