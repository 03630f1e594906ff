#!/bin/bash
# Writes base/ from a build folder of release 1.1 (commit 995b559, `make
# signoff`): each level's final DEF and scan chain report, compressed, and
# their digests.
set -euo pipefail

build=${1:?usage: scripts/base_layouts.sh BUILD_FOLDER_OF_RELEASE_1.1}
mkdir -p base
: > base/SHA256SUMS.new
for level in tsn_port tropicbird_tsn; do
  def=$build/$level/final.def
  test -s "$def"
  xz -9 -T1 -c "$def" > base/$level.def.xz
  echo "$(sha256sum "$def" | cut -d' ' -f1)  $level.def" >> base/SHA256SUMS.new
done

# The chains that the scan stitch of each level reported; the shift
# simulation and the chain map read them.
for level in tsn_port tropicbird_tsn; do
  chains=$build/$level/reports/scan_chains.txt
  test -s "$chains"
  xz -9 -T1 -c "$chains" > base/${level}_scan_chains.txt.xz
  echo "$(sha256sum "$chains" | cut -d' ' -f1)  ${level}_scan_chains.txt" >> base/SHA256SUMS.new
done
mv base/SHA256SUMS.new base/SHA256SUMS
cat base/SHA256SUMS
