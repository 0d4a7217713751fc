#!/bin/bash
# Timing profile of a release build at this checkout's constraints
set -euo pipefail

release_build=${1:?usage: timing_profile.sh RELEASE_BUILD [RELEASE_SDC]}
release_sdc=${2:-}
build=${BUILD:-build}
threads=${PNR_THREADS:-4}
layout_run=$(make -s --no-print-directory PNR_THREADS=$threads --eval 'print-pnr-run: ; @echo $(PNR_RUN)' print-pnr-run)
hooks=$(make -s --no-print-directory --eval 'print-hooks: ; @echo $(PNR_HOOKS)' print-hooks)

# Copy the release's netlists and engine views
echo "profile: netlists and engine views from $release_build"
mkdir -p $build/inputs $build/tdec_engine/abstract
cp $release_build/tdec_engine/synth/tdec_engine.v $release_build/tdec_top/synth/tdec_top.v $build/inputs/
cp $release_build/tdec_engine/abstract/* $build/tdec_engine/abstract/
sha256sum $build/inputs/*.v

# Place both levels with this checkout's flow
# The views are copies, so make must not try to rebuild them from an engine layout.
abstract=$build/tdec_engine/abstract
keep_views=""
for view in tdec_engine.lef tdec_engine_slow_clock.txt tdec_engine_slow.lib tdec_engine_fast.lib tdec_engine_typ.lib; do
    keep_views="$keep_views -o $abstract/$view"
done
make BUILD=$build PNR_THREADS=$threads PNR_NETLIST_tdec_engine=$build/inputs/tdec_engine.v pnr-tdec_engine-place
make BUILD=$build PNR_THREADS=$threads PNR_NETLIST_tdec_top=$build/inputs/tdec_top.v $keep_views pnr-tdec_top-place

# Group the failing endpoints of each placed level
for level in tdec_engine tdec_top; do
    echo "profile: grouping $level"
    LEVEL=$level LEVEL_DIR=$build/$level SDC_FUNC=constraints/${level}_func.sdc PNR_HOOKS=$hooks \
        ENGINE_ABSTRACT=$abstract $layout_run scripts/timing_profile.tcl > $build/$level/logs/profile.log 2>&1
    grep "^profile" $build/$level/logs/profile.log
done

# Time the release's routed sets flat, and their engine ports
# The flat check fails while setup misses, so its status is reported and the run goes on.
mkdir -p $build/flat
for corner in slow fast; do
    echo "profile: flat timing at $corner"
    MODE=func CORNER=$corner ENGINE_SET=patch TOP_SET=respin BUILD=$release_build REPORT_DIR=$build/flat \
        $layout_run scripts/flat_timing.tcl > $build/flat/flat_timing.$corner.log 2>&1 || true
    tail -n 2 $build/flat/flat_timing.$corner.log
    MODE=func CORNER=$corner ENGINE_SET=patch TOP_SET=respin BUILD=$release_build REPORT_DIR=$build/flat \
        $layout_run scripts/port_profile.tcl > $build/flat/port_profile.$corner.log 2>&1
    grep "^ports" $build/flat/port_profile.$corner.log | grep -v " top scan_"
done

# Time the engine ports again at the release's own constraints
if [ -n "$release_sdc" ]; then
    echo "profile: engine ports at $release_sdc"
    mkdir -p $build/flat_release
    MODE=func CORNER=slow ENGINE_SET=patch TOP_SET=respin BUILD=$release_build SDC=$release_sdc \
        REPORT_DIR=$build/flat_release $layout_run scripts/port_profile.tcl > $build/flat_release/port_profile.slow.log 2>&1
    grep "^ports" $build/flat_release/port_profile.slow.log | grep -v " top scan_"
fi
echo "profile: done"
