#!/bin/sh
# The top's slow and fast views change places in both modes, so SS is read
# with fast delays and FF with slow ones. The check must fail on it with a
# verdict (exit 1), not stop without one. TT is left out to save time.
set -u
cd "$(dirname "$0")/../../../.."
views=${TOP_VIEWS_DIR:-build/views/xte_top}
case_dir=${TOP_VIEWS_CASE_OUT:-build/checks_views/top_swapped_corners}
rm -rf $case_dir
mkdir -p $case_dir/views
for prefix in xte_top_ xte_top_shift_; do
  cp $views/${prefix}fast.lib $case_dir/views/${prefix}slow.lib || exit 2
  cp $views/${prefix}slow.lib $case_dir/views/${prefix}fast.lib || exit 2
done
TOP_VIEWS_DIR=$case_dir/views TOP_VIEWS_OUT=$case_dir/out TOP_VIEWS_CORNERS="SS FF" sh scripts/top_views.sh
