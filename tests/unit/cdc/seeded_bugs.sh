#!/usr/bin/env bash
# Seeded bugs for the clock-crossing cell and reset controller tests
set -u

build=${BUILD:-build}/cdc/seeded
verilate="verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style"
cells="rtl/cdc/cdc_sync.sv rtl/cdc/reset_sync.sv"
caught=0
missed=0

# build a test with one file replaced by a mutated copy, expect its message
seed() {
  local name=$1 file=$2 expression=$3 expected=$4 top=$5
  shift 5
  local sources="$*"
  local dir=$build/$name
  mkdir -p "$dir"
  cp "$file" "$dir/$(basename "$file")"
  sed -i "$expression" "$dir/$(basename "$file")"
  if cmp -s "$file" "$dir/$(basename "$file")"; then
    echo "seeded $name: the edit did not apply"
    missed=$((missed + 1))
    return
  fi
  sources=${sources//$file/$dir/$(basename "$file")}
  echo "seeded $name: $expression in $(basename "$file")"
  if $verilate --top-module "$top" -Mdir "$dir/obj" -o sim $sources > "$dir/build.log" 2>&1; then
    "$dir/obj/sim" > "$dir/run.log" 2>&1
  fi
  local result
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/run.log" 2>/dev/null | tail -1)
  if [[ -n $result ]] && grep -q "$expected" "$dir/run.log"; then
    echo "  caught: $result"
    grep -m 1 "$expected" "$dir/run.log" | sed 's/^/  /'
    caught=$((caught + 1))
  else
    echo "  NOT caught: ${result:-no result}"
    missed=$((missed + 1))
  fi
}

word="$cells rtl/cdc/cdc_word.sv tests/unit/cdc/cdc_word_test.sv"
pulse="$cells rtl/cdc/cdc_pulse.sv tests/unit/cdc/cdc_pulse_test.sv"
count="$cells rtl/cdc/cdc_count.sv tests/unit/cdc/cdc_count_test.sv"

# the word destination never closes
seed word_open rtl/cdc/cdc_word.sv 's/dst_open    <= &dst_allow;/dst_open    <= 1'"'"'b1;/' \
  'FAIL the live side acknowledges every isolation request' cdc_word_test $word

# a closed word destination still takes words
seed word_take rtl/cdc/cdc_word.sv 's/dst_valid   <= dst_open \&\& request_sync/dst_valid   <= request_sync/; s/if (dst_open \&\& request_sync \&\& !taken)/if (request_sync \&\& !taken)/' \
  'FAIL no word is taken while the source is isolated' cdc_word_test $word

# the pulse destination pulses while closed
seed pulse_closed rtl/cdc/cdc_pulse.sv 's/dst_pulse   <= dst_open \&\& (toggle_sync ^ toggle_seen);/dst_pulse   <= toggle_sync ^ toggle_seen;/' \
  'FAIL no pulse arrives beyond those sent' cdc_pulse_test $pulse

# a closed pulse source forgets the event
seed pulse_pending rtl/cdc/cdc_pulse.sv 's/pending <= 1'"'"'b1;/pending <= 1'"'"'b0;/' \
  'FAIL every pulse arrives once across a reset' cdc_pulse_test $pulse

# the acknowledge rises from the reset value of the inverted requests
seed pulse_ack rtl/cdc/cdc_pulse.sv 's/iso_src_ack <= dst_far_req \&\& !dst_open;/iso_src_ack <= !dst_allow[1] \&\& !dst_open;/' \
  'FAIL no pulse arrives while the source is isolated' cdc_pulse_test $pulse

# the count destination takes events while closed
seed count_closed rtl/cdc/cdc_count.sv "s/dst_count   <= dst_open ? binary - seen : '0;/dst_count   <= binary - seen;/" \
  'FAIL no event arrives beyond those taken' cdc_count_test $count

# held rises as soon as the count freezes
seed count_settle rtl/cdc/cdc_count.sv "s/held <= !(\&src_allow) \&\& frozen == SETTLE_BITS'(SETTLE_CYCLES);/held <= !(\&src_allow);/" \
  'FAIL every event taken before the source closes arrives before the acknowledge' cdc_count_test $count

# the count source opens before the destination
seed count_early rtl/cdc/cdc_count.sv 's/src_open <= &src_allow \&\& dst_open_sync;/src_open <= \&src_allow;/' \
  'FAIL every event taken arrives once' cdc_count_test $count

# the count reaches the destination as early as held
seed count_stages rtl/cdc/cdc_count.sv 's/assign binary = from_gray(gray_taken);/assign binary = from_gray(gray_sync);/' \
  'FAIL no event arrives beyond those taken' cdc_count_test $count

# the destination opens after its own reset before its pipeline has filled
seed count_fill rtl/cdc/cdc_count.sv 's/dst_allow\[0\] \&\& filled\[3\]/dst_allow[0] \&\& filled[0]/' \
  'FAIL no event arrives beyond those taken' cdc_count_test $count

control="$cells rtl/top/clock_monitor.sv rtl/top/reset_control.sv tests/unit/cdc/reset_control_test.sv"

# a side in reset no longer counts as closed
seed control_held rtl/top/reset_control.sv 's/live_held    = live_domain < 6 \&\& held\[live_domain % 6\];/live_held    = 1'"'"'b0;/' \
  'FAIL the core reset comes' reset_control_test $control

# the isolation wait never expires
seed control_limit rtl/top/reset_control.sv "s/expired\[d\] = waiting\[d\] \&\& waited\[d\] == WAIT_BITS'(ISOLATE_CYCLES);/expired[d] = 1'b0;/" \
  'FAIL the core reset comes' reset_control_test $control

# the reset goes on without the acknowledges
seed control_closed rtl/top/reset_control.sv 's/if (!(iso_ack_sync\[k\] || live_held)) closed/if (1'"'"'b0) closed/' \
  'FAIL no domain is reset before its answers are in' reset_control_test $control

# a sequence starts while an acknowledge of the last one is still high
seed control_opened rtl/top/reset_control.sv 's/if (iso_ack_sync\[k\]) opened/if (1'"'"'b0) opened/' \
  'FAIL the next SDRAM reset starts' reset_control_test $control

# a side held in reset blocks the next sequence of its far domain
seed control_held_fall rtl/top/reset_control.sv 's/if (iso_ack_sync\[k\]) opened/if (iso_ack_sync[k] || live_held) opened/' \
  'FAIL the second core reset comes' reset_control_test $control

# one expiry counted per cycle, however many waits expire in it (U12)
seed control_one_count rtl/top/reset_control.sv "s/9'(\$countones(expired))/9'(|expired)/" \
  'FAIL U12: ISO_TIMEOUTS rises by 2' reset_control_test $control

# the expiry count wraps instead of saturating
seed control_wrap rtl/top/reset_control.sv "s/timeouts_next\[8\] ? 8'hff : timeouts_next\[7:0\]/timeouts_next[7:0]/" \
  'FAIL U12: a pair of expiries at 254' reset_control_test $control

# one SOFT_RESET write starts only its lowest domain
seed control_one_domain rtl/top/reset_control.sv "s/((soft_valid \&\& soft_mask\[d\])/((soft_valid \&\& soft_mask[d] \&\& (soft_mask \& ((6'd1 << d) - 6'd1)) == '0)/" \
  'FAIL C33: the three isolation requests' reset_control_test $control

# with three domains in sequence, a request falls while its domain is held
seed control_early_open rtl/top/reset_control.sv 's/else         iso_req <= isolating;/else         iso_req <= ($countones(isolating) > 2) ? isolating \& ~held : isolating;/' \
  'FAIL C33: each request falls only after' reset_control_test $control

# a soft reset during a sequence is kept for another sequence (C34)
seed control_repeat rtl/top/reset_control.sv 's/if (state\[d\] == RUN \&\& ((soft_valid/if (((soft_valid/' \
  'FAIL C34: requests during the isolation and the hold add no reset' reset_control_test $control

# a soft reset during the hold starts the hold again
seed control_rehold rtl/top/reset_control.sv "s/pulse\[d\] <= pulse\[d\] - 1'b1;/pulse[d] <= (soft_valid \&\& soft_mask[d]) ? \$bits(pulse[d])'(PULSE_CYCLES) : pulse[d] - 1'b1;/" \
  'FAIL C34: the core leaves reset once the running sequence ends' reset_control_test $control

echo "$caught passed, $missed failed"
test "$missed" -eq 0
