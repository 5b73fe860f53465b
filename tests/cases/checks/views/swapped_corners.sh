#!/bin/sh
# The tile's slow and fast views change places, so the top on its views reads
# slow delays at FF and fast ones at SS. The agreement check must fail on it
# with a verdict (exit 1), not stop without one.
set -u
cd "$(dirname "$0")/../../../.."
views=build/views/xte_tile
swapped=build/checks_views/swapped_corners/views
rm -rf build/checks_views/swapped_corners
mkdir -p $swapped
cp $views/xte_tile_fast.lib $swapped/xte_tile_slow.lib || exit 2
cp $views/xte_tile_slow.lib $swapped/xte_tile_fast.lib || exit 2
AGREEMENT_TILE_VIEWS=$swapped AGREEMENT_OUT=build/checks_views/swapped_corners/out sh scripts/views_agreement.sh
