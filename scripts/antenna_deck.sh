#!/bin/sh
set -eu
decks=$1
out=$2

# STRICTER READING
# A diffusion counts for a layer only where that layer, or one below it, joins it to the gate.
# Every net is then judged against the limits without a diode.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	-e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out.tmp"

# Each substitution must have taken exactly once, or the deck is not the one we derived from.
for line in "put('has_diode', 0)" '{ "d" => diode, var => eval(layer.to_s) },' \
	'area(d) > 0.16 ? 0 : area(#{var}) / area' "script_dir = '$decks'"; do
	found=$(grep -cF -- "$line" "$out.tmp" || true)
	if [ "$found" -ne 1 ]; then
		echo "antenna deck: the derivation did not apply, '$line' found $found times" >&2
		exit 1
	fi
done
if cmp -s "$decks/antenna.drc" "$out.tmp"; then
	echo "antenna deck: the derived deck equals the kit's" >&2
	exit 1
fi
mv "$out.tmp" "$out"
echo "antenna deck: $out from $decks/antenna.drc"
