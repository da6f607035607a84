#!/usr/bin/env bash
# runs every CI step, the slow ones side by side, and ends with the count of passed and failed steps
set -u
cd "$(dirname "$0")/.."

export THREADS="${THREADS:-4}"
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
missed=()

# $1 name, then the command; its log is build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$logs/$name.status"
}

report() {
  local name=$1
  read -r status seconds < "$logs/$name.status"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name (${seconds} s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL  $name (${seconds} s), end of build/ci/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# function checks of both levels run beside the flow
step model python3 -m pytest -q tests/test_model.py
report model
step tile-function signoff run signoff/dm_tile.toml --only lock,design,bench,coverage,mutants -j 3 --out "$logs/dm_tile-function" &
step top-function signoff run signoff/gokarna_dm.toml --only lock,design,bench,coverage,mutants -j 3 --out "$logs/gokarna_dm-function" &

# release 1.1: the ECO's patches still apply to the frozen sources, and its configuration's function checks
# on the patched copy
step eco-patches make eco-src
report eco-patches
step eco-function signoff run signoff/gokarna_dm_eco.toml --only lock,design,bench -j 3 --out "$logs/gokarna_dm-eco-function" &

# release 1.2, the 1200 MHz grade: its constraints as the generator writes them, the grade's own check scripts,
# its sources with the channel's mend, and the function checks of both levels at 833 ps
step grade-sdc make grade-check-scripts grade-src
report grade-sdc
step grade-tile-function signoff run signoff/dm_tile_1200.toml --only lock,design,bench -j 3 --out "$logs/dm_tile_1200-function" &
step grade-top-function signoff run signoff/gokarna_dm_1200.toml --only lock,design,bench -j 3 --out "$logs/gokarna_dm_1200-function" &

# release 1.3, the power-recovered block: its patched sources, and the function checks of both levels
step lp-src make lp-src lp-check-scripts
report lp-src
step lp-tile-function signoff run signoff/dm_tile_lp.toml --only lock,design,bench -j 3 --out "$logs/dm_tile_lp-function" &
step lp-top-function signoff run signoff/gokarna_dm_lp.toml --only lock,design,bench -j 3 --out "$logs/gokarna_dm_lp-function" &

# release 1.4: the ID patches still apply, the patched bench fails on release 1.3 as it must, the channel's
# mend applies, and the function checks of both levels
step id-src make id-src id-bench-before spare-src
report id-src
step spare-tile-function signoff run signoff/dm_tile_spare.toml --only lock,design,bench -j 3 --out "$logs/dm_tile_spare-function" &
step spare-top-function signoff run signoff/gokarna_dm_spare.toml --only lock,design,bench -j 3 --out "$logs/gokarna_dm_spare-function" &

# release 1.5: the six-candidate patches still apply, the patched bench fails on release 1.4 as it must, and
# the function checks of the derivative's top
step dm6-src make dm6-src dm6-bench-before
report dm6-src
step dm6-function signoff run signoff/gokarna_dm6.toml --only lock,design,bench -j 3 --out "$logs/gokarna_dm6-function" &

# release 1.6: the single-port patches still apply, the patched bench fails on release 1.4 as it must, its
# constraints are those that the generator writes, and the function checks of the derivative's top
step sp-src make sp-src sp-bench-before memory-sdc-check
report sp-src
step sp-function signoff run signoff/gokarna_dm_sp.toml --only lock,design,bench -j 3 --out "$logs/gokarna_dm_sp-function" &

# the benches at other clock ratios, and the faulty copies that they must catch
step clock-ratios make clock-ratios
report clock-ratios
step clock-ratios-faults make clock-ratios-faults
report clock-ratios-faults

# the fabric link alone over every phase of the handshake's close, and the faulty links it must catch
step link-sweep make link-sweep link-sweep-faults
report link-sweep

# the six-candidate top's selection against the model, on release 1.5's sources with stand-in tiles, and the
# faulty pairing it must catch
step select6 make select6 select6-faults SELECT6_SRC=build/top_dm6/src
report select6

# release 1.3's link with its feeder under a compute reset swept over each handshake, and the faulty links it
# must catch
step link-reset-sweep make link-reset-sweep link-reset-sweep-faults
report link-reset-sweep

# release 1.6's link, feeder and memories with library writes under the same sweep, and its write-path faults
step sp-link-sweep make sp-link-sweep sp-link-sweep-faults
report sp-link-sweep

# the mended link and feeder of releases 1.4 and 1.6 under a fabric reset at every edge of each operation, and
# the same sweep and the top bench's patched freset run failing on both as they were before the mend
step link-freset-sweep make link-freset-sweep link-freset-before chan-bench-before
report link-freset-sweep

# the tile through placement, the equivalence of its netlist after global placement, its early sign-off
step tile-flow make ci-tile build/tile/place.odb
report tile-flow
step tile-equiv make tile-equiv
report tile-equiv
step tile-early signoff run signoff/dm_tile.toml --early build/tile/place.def -j "$THREADS" --out "$logs/dm_tile-early"
report tile-early

# the top through placement on the committed tile views, and its early sign-off
step top-flow make ci-top build/top/place.odb
report top-flow
step top-early signoff run signoff/gokarna_dm.toml --early build/top/place.def -j "$THREADS" --out "$logs/gokarna_dm-early"
report top-early

# the grade: the tile and the top through placement at 833 ps, each with its early sign-off
step grade-tile-flow make build/tile_1200/place.odb build/tile_1200/place.def
report grade-tile-flow
step grade-tile-early signoff run signoff/dm_tile_1200.toml --early build/tile_1200/place.def -j "$THREADS" --out "$logs/dm_tile_1200-early"
report grade-tile-early
step grade-top-flow make build/top_1200/place.odb build/top_1200/place.def
report grade-top-flow
step grade-top-early signoff run signoff/gokarna_dm_1200.toml --early build/top_1200/place.def -j "$THREADS" --out "$logs/gokarna_dm_1200-early"
report grade-top-early

# release 1.3: the tile and the top through placement, each with its early sign-off
step lp-tile-flow make build/tile_lp/place.odb build/tile_lp/place.def
report lp-tile-flow
step lp-tile-early signoff run signoff/dm_tile_lp.toml --early build/tile_lp/place.def -j "$THREADS" --out "$logs/dm_tile_lp-early"
report lp-tile-early
step lp-top-flow make build/top_lp/place.odb build/top_lp/place.def
report lp-top-flow
step lp-top-early signoff run signoff/gokarna_dm_lp.toml --early build/top_lp/place.def -j "$THREADS" --out "$logs/gokarna_dm_lp-early"
report lp-top-early

# release 1.4: the tile and the top through placement with their spare islands, each with its early
# sign-off, and the spare check on its good and bad cases
step spare-tile-flow make build/tile_spare/place.odb build/tile_spare/place.def
report spare-tile-flow
step spare-tile-early signoff run signoff/dm_tile_spare.toml --early build/tile_spare/place.def -j "$THREADS" --out "$logs/dm_tile_spare-early"
report spare-tile-early
step spare-top-flow make build/top_spare/place.odb build/top_spare/place.def
report spare-top-flow
step spare-top-early signoff run signoff/gokarna_dm_spare.toml --early build/top_spare/place.def -j "$THREADS" --out "$logs/gokarna_dm_spare-early"
report spare-top-early
step spare-checks make spares-check-scripts spare-budget
report spare-checks

# release 1.5: the derivative's top through placement on the base tile's views, six tiles and twelve scan
# ports in its netlist, its early sign-off, and its spare budget with the release bits
step dm6-top-flow make build/top_dm6/place.odb build/top_dm6/place.def dm6-netlist
report dm6-top-flow
step dm6-top-early signoff run signoff/gokarna_dm6.toml --early build/top_dm6/place.def -j "$THREADS" --out "$logs/gokarna_dm6-early"
report dm6-top-early
step dm6-budget make dm6-budget
report dm6-budget

# release 1.6: the derivative's top through placement with its memories, eight tiles and two single-port
# memories in its netlist, its early sign-off, and its spare budget with the release bits
step sp-top-flow make build/top_sp/place.odb build/top_sp/place.def sp-netlist
report sp-top-flow
step sp-top-early signoff run signoff/gokarna_dm_sp.toml --early build/top_sp/place.def -j "$THREADS" --out "$logs/gokarna_dm_sp-early"
report sp-top-early
step sp-budget make sp-budget
report sp-budget

# floorplan and scan targets of the placed design, and the project's own checks
step floorplan make check-floorplan-ci
report floorplan
step reset-x make reset-x
report reset-x
step check-scripts make check-scripts
report check-scripts

wait
report tile-function
report top-function
report eco-function
report grade-tile-function
report grade-top-function
report lp-tile-function
report lp-top-function
report spare-tile-function
report spare-top-function
report dm6-function
report sp-function

[ "${#missed[@]}" -eq 0 ] || echo "missed: ${missed[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
