#!/bin/bash
# Writes base/ from a build folder of release 1.1 (commit 995b559, `make
# signoff`): each level's final DEF, compressed, and the digests of the DEFs.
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
mv base/SHA256SUMS.new base/SHA256SUMS
cat base/SHA256SUMS
