#!/usr/bin/env bash
# Formal proofs with SymbiYosys (abc pdr) that three surviving mutants cannot change the block's
# behaviour (doc/verification.rst, Formal properties):
# - sequencer: formal/polar_sequencer_check.sv, bound into the polar sequencer, on the decoder's
#   control. The frozen-set builder, the CRC walker, the node engine, the path list and the
#   memories are cut out, and their outputs are free inputs, so the proof holds whatever they do.
# - ingress: formal/re_ingress_miter.sv, re_ingress against a copy whose port_last resets to 1.
# Usage: scripts/formal.sh [build folder]        proves all three properties; exit 1 unless each is proved
#        scripts/formal.sh [build folder] --bad  each property on a spoiled input must fail
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
out=$root/${1:-build/gossamer_lbt}/formal
mode=${2:-good}
mkdir -p "$out/inputs"

command -v sby >/dev/null || { echo "formal: FAIL, sby is missing"; exit 1; }

decoder="polar_decoder polar_sequencer polar_code_params polar_frozen_builder polar_reliability_rom
         polar_crc_walker polar_interleaver_rom polar_crc_column_rom polar_node_engine polar_pe
         polar_path_list polar_survivor_sort sram_llr regfile_decision"
cut="polar_frozen_builder polar_crc_walker polar_node_engine polar_path_list sram_llr regfile_decision"

# spoil NAME SOURCE SED_SCRIPT: a copy of SOURCE changed by SED_SCRIPT, which must change it.
spoil() {
  local name=$1 source=$2 script=$3
  sed -e "$script" "$source" >"$out/inputs/$name"
  if cmp -s "$source" "$out/inputs/$name"; then
    echo "formal: FAIL, the change '$script' no longer applies to $source"
    exit 1
  fi
}

# write_sequencer NAME [MODULE COPY]: the sequencer proof, with one RTL file replaced by COPY.
write_sequencer() {
  local name=$1 replaced=${2:-} copy=${3:-} files="" sources="" module
  for module in $decoder; do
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

# write_ingress NAME MUTANT: the re_ingress miter against the copy MUTANT.
write_ingress() {
  cat >"$out/$1.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top re_ingress_miter re_ingress.sv re_ingress_mutant.sv re_ingress_miter.sv
prep -top re_ingress_miter

[files]
re_ingress.sv $root/rtl/re_ingress.sv
re_ingress_mutant.sv $2
re_ingress_miter.sv $root/formal/re_ingress_miter.sv
SBY
}

# prove NAME: runs one proof and prints its verdict and any failed property.
prove() {
  rm -rf "${out:?}/$1"
  timeout 900 sby -f -d "$out/$1" "$out/$1.sby" >"$out/$1.log" 2>&1
  grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$out/$1.log" | tail -n 1 | sed "s/^/$1: /"
  grep -o 'failed assertion .*' "$out/$1.log" || true
}

# The surviving mutant of re_ingress: port_last resets to 1.
mutant='s/^module re_ingress (/module re_ingress_mutant (/; s/^      port_last <= 1'"'"'b0;/      port_last <= 1'"'"'b1;/'
spoil re_ingress_mutant.sv rtl/re_ingress.sv "$mutant"
grep -q "port_last <= 1'b1;" "$out/inputs/re_ingress_mutant.sv" \
  || { echo "formal: FAIL, the reset value of port_last was not found to change"; exit 1; }

# properties PROOF: the properties that PROOF must hold, by label, and the file that holds them.
declare -A holds=([sequencer]="go_idle fetch_kind" [ingress]="same_outputs same_last")
declare -A file=([sequencer]=formal/polar_sequencer_check.sv [ingress]=formal/re_ingress_miter.sv)

if [ "$mode" = good ]; then
  write_sequencer sequencer
  write_ingress ingress "$out/inputs/re_ingress_mutant.sv"
  status=0
  for proof in sequencer ingress; do
    prove "$proof"
    if ! grep -q 'summary: engine_0 (abc pdr) returned PASS' "$out/$proof.log"; then
      echo "formal: FAIL, $proof was not proved (see $out/$proof.log)"
      status=1
      continue
    fi
    for label in ${holds[$proof]}; do
      if ! grep -q "cell \$assert \\\\\(.*\.\)\?$label\$" "$out/$proof/model/design_prep.il"; then
        echo "formal: FAIL, property $label is not in the $proof proof"
        status=1
      fi
    done
  done
  [ "$status" -eq 0 ] && echo "formal: PASS, go_idle, fetch_kind, same_outputs and same_last proved (abc pdr)"
  exit $status
fi

# BAD INPUTS: each must make its property fail.
# go_idle: the decoder may start the walk again while it decodes.
spoil polar_decoder.sv rtl/polar_decoder.sv \
  's/assign decode_go = state == BUILD \&\& build_done;/assign decode_go = (state == BUILD || state == DECODE) \&\& build_done;/'
write_sequencer bad_go_idle polar_decoder "$out/inputs/polar_decoder.sv"
# fetch_kind: the first step of a pair op fetches.
spoil polar_sequencer.sv rtl/polar_sequencer.sv \
  's/assign fetching = RAM_PARTIALS \&\& (kind == KIND_G || kind == KIND_G0) \&\& !step\[0\] \&\& fetch_level < level;/assign fetching = RAM_PARTIALS \&\& (kind == KIND_G || kind == KIND_G0 || kind == KIND_PAIR) \&\& !step[0];/'
write_sequencer bad_fetch_kind polar_sequencer "$out/inputs/polar_sequencer.sv"
# same_outputs: the copy's port_valid resets to 1 as well, so a beat appears after reset.
spoil re_ingress_bad_outputs.sv "$out/inputs/re_ingress_mutant.sv" "s/^      port_valid <= 1'b0;/      port_valid <= 1'b1;/"
write_ingress bad_same_outputs "$out/inputs/re_ingress_bad_outputs.sv"
# same_last: the copy ends a beat on re_first in place of re_last.
spoil re_ingress_bad_last.sv "$out/inputs/re_ingress_mutant.sv" "s/^        port_last <= re_last;/        port_last <= re_first;/"
write_ingress bad_same_last "$out/inputs/re_ingress_bad_last.sv"

status=0
for pair in "go_idle sequencer" "fetch_kind sequencer" "same_outputs ingress" "same_last ingress"; do
  set -- $pair
  label=$1 proof=$2
  prove "bad_$label"
  line=$(grep -n "$label: assert" "${file[$proof]}" | cut -d: -f1)
  if [ -n "$line" ] && grep -q 'summary: engine_0 (abc pdr) returned FAIL' "$out/bad_$label.log" \
      && grep -q "failed assertion [^ ]*$label at [a-z_]*\.sv:$line\." "$out/bad_$label.log"; then
    echo "formal-bad: $label failed on its spoiled input, as it must"
  else
    echo "formal-bad: FAIL, $label did not fail on its spoiled input"
    status=1
  fi
done
exit $status
