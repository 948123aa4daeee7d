#!/usr/bin/env bash
# Proves the properties of formal/polar_sequencer_check.sv with SymbiYosys (abc pdr), on the
# decoder's control: the sequencer, the decoder's candidate sequence and the code parameters.
# The frozen-set builder, the CRC walker, the node engine, the path list and the memories are
# cut out, and their outputs are free inputs to the proof, so the proof holds whatever they do.
# Usage: scripts/formal.sh [build folder]        proves both properties; PASS or exit 1
#        scripts/formal.sh [build folder] --bad  each property on a spoiled copy of the RTL must fail
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
out=$root/${1:-build/gossamer_lbt}/formal
mode=${2:-good}
mkdir -p "$out"

command -v sby >/dev/null || { echo "formal: FAIL, sby is missing"; exit 1; }

rtl="polar_decoder polar_sequencer polar_code_params polar_frozen_builder polar_reliability_rom
     polar_crc_walker polar_interleaver_rom polar_crc_column_rom polar_node_engine polar_pe
     polar_path_list polar_survivor_sort sram_llr regfile_decision"
cut="polar_frozen_builder polar_crc_walker polar_node_engine polar_path_list sram_llr regfile_decision"

# write_config NAME [FILE SPOILED_COPY]: the SymbiYosys configuration, with one RTL file replaced.
write_config() {
  local name=$1 replaced=${2:-} copy=${3:-} files="" sources="" module
  for module in $rtl; do
    files="$files $module.sv"
    if [ "$module" = "$replaced" ]; then
      sources="$sources$module.sv $copy"$'\n'
    else
      sources="$sources$module.sv $root/rtl/$module.sv"$'\n'
    fi
  done
  for module in fakeram7_64x256 fakeregfile_64x64; do
    files="$files $module.sv"
    sources="$sources$module.sv $root/macros/$module.sv"$'\n'
  done
  cat >"$out/$name.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --keep-hierarchy --top polar_decoder$files polar_sequencer_check.sv
blackbox $(for m in $cut; do printf '%s$* ' "$m"; done)
hierarchy -top polar_decoder
flatten
delete $(for m in $cut; do printf 't:%s$* ' "$m"; done)
memory_map
techmap
opt -fast
setundef -undriven -anyseq

[files]
${sources}polar_sequencer_check.sv $root/formal/polar_sequencer_check.sv
SBY
}

# prove NAME: runs the proof; prints its verdict line and the failed properties.
prove() {
  local name=$1
  rm -rf "${out:?}/$name"
  timeout 900 sby -f -d "$out/$name" "$out/$name.sby" >"$out/$name.log" 2>&1
  grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$out/$name.log" | tail -n 1
  grep -o 'failed assertion .*' "$out/$name.log" || true
}

if [ "$mode" = good ]; then
  write_config sequencer
  result=$(prove sequencer)
  echo "$result"
  # Both properties must be in the proof, and it must be a proof.
  if ! grep -q 'summary: engine_0 (abc pdr) returned PASS' "$out/sequencer.log"; then
    echo "formal: FAIL, the proof did not pass (see $out/sequencer.log)"
    exit 1
  fi
  for label in go_idle fetch_kind; do
    if ! grep -q "cell \$assert .*u_check\.$label\$" "$out/sequencer/model/design_prep.il"; then
      echo "formal: FAIL, property $label is not in the proof"
      exit 1
    fi
  done
  echo "formal: PASS, go_idle and fetch_kind proved (abc pdr)"
  exit 0
fi

# BAD INPUTS
# go_idle: the decoder may start the walk again while it decodes.
mkdir -p "$out/spoiled"
sed 's/assign decode_go = state == BUILD \&\& build_done;/assign decode_go = (state == BUILD || state == DECODE) \&\& build_done;/' \
  rtl/polar_decoder.sv >"$out/spoiled/polar_decoder.sv"
# fetch_kind: the first step of a pair op fetches.
sed 's/assign fetching = RAM_PARTIALS \&\& (kind == KIND_G || kind == KIND_G0) \&\& !step\[0\] \&\& fetch_level < level;/assign fetching = RAM_PARTIALS \&\& (kind == KIND_G || kind == KIND_G0 || kind == KIND_PAIR) \&\& !step[0];/' \
  rtl/polar_sequencer.sv >"$out/spoiled/polar_sequencer.sv"
status=0
for pair in "go_idle polar_decoder" "fetch_kind polar_sequencer"; do
  set -- $pair
  label=$1 module=$2
  if cmp -s "rtl/$module.sv" "$out/spoiled/$module.sv"; then
    echo "formal-bad: FAIL, the spoil of rtl/$module.sv for $label no longer applies"
    status=1
    continue
  fi
  write_config "bad_$label" "$module" "$out/spoiled/$module.sv"
  result=$(prove "bad_$label")
  echo "$result"
  line=$(grep -n "$label: assert" formal/polar_sequencer_check.sv | cut -d: -f1)
  if grep -q 'summary: engine_0 (abc pdr) returned FAIL' "$out/bad_$label.log" \
      && grep -q "failed assertion .*polar_sequencer_check.sv:$line\." "$out/bad_$label.log"; then
    echo "formal-bad: $label failed on the spoiled rtl/$module.sv, as it must"
  else
    echo "formal-bad: FAIL, $label did not fail on the spoiled rtl/$module.sv"
    status=1
  fi
done
exit $status
