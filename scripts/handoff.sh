#!/bin/bash
# ============================================================================
# handoff.sh : hand-off views, logs and manifest of both levels
# ============================================================================

# handoff.sh BUILD [BENCH_LOG...]
set -euo pipefail

cd "$(dirname "$0")/.."
build=$1
shift
bench_logs=("$@")
out=$build/handoff
checks=$build/checks
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift capture bist"

# ============================================================================
# Inputs
# ============================================================================
# Every input is checked before the old hand-off is removed, and each one
# that is missing is named.

declare -A origin

for level in mobara_slice mobara_chip; do
    short=${level#mobara_}
    origin[$level/$level.gds]=$build/$short/final/$level.gds
    origin[$level/$level.v]=$build/$short/final/$level.v
    origin[$level/$level.lef]=$build/$short/views/$level.lef
    for corner in $corners; do
        origin[$level/${level}_$corner.lib]=$build/$short/views/${level}_${corner%%_*}.lib
        origin[$level/${level}_$corner.spef]=$build/signoff/$level/parasitics/$corner.spef
    done
done

origin[mobara_chip/pad_list.rst]=$build/pads/pad_list.rst
origin[mobara_chip/pad_list.csv]=$build/pads/pad_list.csv

origin[logs/board_timing.log]=$checks/board_timing/summary.log
origin[logs/board_timing_slow.rpt]=$checks/board_timing/slow.rpt
origin[logs/board_timing_fast.rpt]=$checks/board_timing/fast.rpt
origin[logs/bist_march.log]=$checks/bist/kit.log
origin[logs/bist_planted_fault.log]=$checks/bist/faulty.log
origin[logs/scan_chip.log]=$checks/scan/chip.log
origin[logs/scan_slice.log]=$checks/scan/slice.log
origin[logs/capture_timing.log]=$checks/capture_timing/summary.log

# Scan capture: the pattern file of each level, and its runs without delays
# and with the routed delays of the slow and fast corners
for level in mobara_slice mobara_chip; do
    short=${level#mobara_}
    origin[$level/$level.patterns]=$checks/scan_capture/$level.patterns
    for run in zero slow fast; do
        origin[logs/capture_${short}_$run.log]=$checks/scan_capture/${short}_$run.log
    done
done

# Per-macro memory-test fault runs of the chip testbench, given by the caller
for log in "${bench_logs[@]}"; do
    origin[logs/bist_bench/$(basename "$log")]=$log
done

missing=0
for file in "${!origin[@]}"; do
    if [ ! -s "${origin[$file]}" ]; then
        echo "missing ${origin[$file]} (for $file)"
        missing=1
    fi
done

# Each log starts with the command that made it and the commit, and ends
# with its verdict.
declare -A verdict=(
    [logs/board_timing.log]='^BOARD TIMING PASS'
    [logs/bist_march.log]='^BENCH PASS'
    [logs/bist_planted_fault.log]='^BENCH PASS'
    [logs/scan_chip.log]='^BENCH PASS'
    [logs/scan_slice.log]='^BENCH PASS'
    [logs/capture_timing.log]='^CAPTURE TIMING PASS'
)
for level in slice chip; do
    for run in zero slow fast; do
        verdict[logs/capture_${level}_$run.log]='^CAPTURE PASS'
    done
done
for log in "${bench_logs[@]}"; do
    verdict[logs/bist_bench/$(basename "$log")]='^BENCH PASS'
done

for file in "${!verdict[@]}"; do
    path=${origin[$file]}
    [ -s "$path" ] || continue
    if ! head -1 "$path" | grep -q '^# make '; then
        echo "$path has no head: rerun its make target"
        missing=1
    elif ! grep -q "${verdict[$file]}" "$path"; then
        echo "$path does not end in a pass"
        missing=1
    fi
done

if [ $missing -ne 0 ]; then
    echo "hand-off not written"
    exit 1
fi

# ============================================================================
# Views and logs
# ============================================================================

rm -rf "$out"
mkdir -p "$out/mobara_slice" "$out/mobara_chip" "$out/logs"
[ ${#bench_logs[@]} -eq 0 ] || mkdir -p "$out/logs/bist_bench"

for file in "${!origin[@]}"; do
    case $file in
        logs/board_timing_*.rpt)
            { grep '^# ' "${origin[logs/board_timing.log]}"; cat "${origin[$file]}"; } > "$out/$file" ;;
        *)
            cp "${origin[$file]}" "$out/$file" ;;
    esac
done

# ---------------------------------------------------------------- constraints
for level in mobara_slice mobara_chip; do
    for mode in $modes; do
        SDC_LEVEL=$level SDC_MODE=$mode SDC_OUT=$out/$level/${level}_$mode.sdc \
        SDC_CHIP=$build/chip/final SDC_SLICE=$build/slice/final \
        SDC_SPEF_LEVEL=$checks/extracted/LEVEL_CORNER.spef \
          sta -no_splash -exit scripts/write_sdc.tcl > "$out/$level/${level}_$mode.sdc.log" 2>&1 \
          || { tail -5 "$out/$level/${level}_$mode.sdc.log"; echo "no $mode constraints for $level"; exit 1; }
        rm "$out/$level/${level}_$mode.sdc.log"
    done
done

# ============================================================================
# README and manifest
# ============================================================================

# The patched copy of a release has no history, and names its commit in .source.
if git rev-parse HEAD >/dev/null 2>&1; then
    commit=$(git rev-parse HEAD)
    if [ -z "$(git status --porcelain)" ]; then
        source_text="commit $commit, with a clean work tree"
    else
        source_text="commit $commit, with a modified (uncommitted changes) work tree"
    fi
else
    source_text=$(cat .source)
fi

if [ ${#bench_logs[@]} -eq 0 ]; then
    bench_note="No per-macro fault run of the chip testbench is listed, so logs/bist_bench is absent."
else
    bench_note="The per-macro fault runs of the chip testbench are in logs/bist_bench."
fi

cat > "$out/README.rst" <<EOF
=========================
Mobara-CLS Hand-off Views
=========================

1 Design
========

Mobara-CLS is a density-based hit clusterer on IHP SG13G2, a 72-pad chip
(mobara_chip) that holds six hardened slices (mobara_slice). The views were
collected from $source_text.

2 Views
=======

Each level has the files below in its own folder.

=================================  ==================================================
File                               Contents
=================================  ==================================================
LEVEL.gds                          layout, the chip with seal ring and fill
LEVEL.lef                          abstract
LEVEL_CORNER.lib                   timing view at slow, typical and fast corner
LEVEL.v                            routed netlist
LEVEL_CORNER.spef                  parasitics at each corner
LEVEL_MODE.sdc                     constraints of mode func, shift, capture or bist
LEVEL.patterns                     scan capture patterns, with their format
=================================  ==================================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The
chip's folder also holds its pad list (pad_list.rst and pad_list.csv), made
from the routed chip.

The pattern files are a capture test of the scan chains and the test-mode
clocking: each pattern loads every chain, applies the inputs, captures once
and gives the expected outputs and unloads. They are not a production
pattern set, and their stuck-at fault coverage was not measured. The
expected values come from the routed netlist simulated without delays, and
the same netlist with its routed delays matched them at the slow and fast
corners (logs/capture_*). In every pattern the 96 read-data registers behind
each slice's macros (576 at the chip) and, at the chip, the falling-edge
spi_miso register and the spi_miso pin are X, because their captured values
depend on the macros' contents or on when the tester moves scan_en. A
pattern with reset lowers rst_n in its last shift cycle, never in the
capture cycle. Each file's header gives its clocking, chains, bit order and
masked bits.

3 Parasitics
============

The SPEF files are the sign-off extraction of each level, made with the
kit's extraction rules, whose capacitance is scaled by 1.12 at the slow
corner and 0.88 at the fast one. Flat timing across both levels and the
board-timing reports rest on the slow and fast files, and the chip's timing
views on all three.

The layout flow's own extraction is not handed over. It counts the six
stacked pin plates of each bond pad (Metal2 to TopMetal2) as separate metal
facing the pad's own blockages, and so puts about 1.6 pF on each of the 48
bond pad nets. By the kit's layer stack the pad's bottom plate holds about
0.07 pF. Over all other nets the two extractions differ by about 3 % in
total.

The nets from the pad cells to the bond pads carry no routed wire and have
no entry in these files. The slice's timing views were made from the layout
flow's extraction of the slice, before the chip was laid out.

4 Constraints
=============

Each SDC was written by the timer after reading the routed netlists, the
parasitics and the mode's constraints, so it holds constraint commands
alone. Clocks are propagated. The chip's constraints name only its ports.
A port delay of the slice counts from the clock at one named register, the
one nearest the mean clock arrival at the slice's registers. The memory-test
mode is timed with the function mode's constraints, so the two files are
equal. The capture mode leaves scan_en free: the chip's tester pins change
from 4 to 30 ns after the clk edge, and the slice's scan_en and rst_n
arrive as the chip's flat timing found them.

5 Logs
======

Each log begins with the make target that ran it, its command, the commit
and whether the work tree was clean.

================================  =====================================================
Log                               Contents
================================  =====================================================
logs/board_timing.log             board-timing table of both corners
logs/board_timing_slow.rpt        transmit, receive and SPI paths at the slow corner
logs/board_timing_fast.rpt        the same paths at the fast corner
logs/bist_march.log               March C- on all twelve SRAMs, result per macro
                                  read over SPI
logs/bist_planted_fault.log       the same run with one stuck bit in slice 3's state
                                  bank, which fails that macro alone
logs/scan_chip.log                scan flush through the chip's four chains
logs/scan_slice.log               scan flush through the slice's chain
logs/capture_timing.log           capture-mode slack of each level at the slow and fast
                                  corners, with the worst paths from scan_en and rst_n
logs/capture_LEVEL_zero.log       capture patterns on the routed netlist, no delays
logs/capture_LEVEL_slow.log       the same with routed delays at the slow corner,
                                  inputs changing 30 ns after the edge
logs/capture_LEVEL_fast.log       the same at the fast corner, inputs changing 4 ns
                                  after the edge
================================  =====================================================

$bench_note

MANIFEST.tsv lists every file with its size in bytes and its SHA-256.
EOF

# ---------------------------------------------------------------- manifest
(
    cd "$out"
    printf 'file\tbytes\tsha256\n'
    find . -type f ! -name MANIFEST.tsv | sed 's|^\./||' | sort | while read -r file; do
        printf '%s\t%s\t%s\n' "$file" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
    done
) > "$out/MANIFEST.tsv"

echo "hand-off in $out:"
cut -f1,2 "$out/MANIFEST.tsv" | column -t
