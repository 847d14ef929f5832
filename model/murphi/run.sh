#!/bin/sh
# Generate, compile and run the Murphi verifier of the tracker pipeline
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${BUILD_DIR:-$here/../../build/tracker/murphi}
threads=${THREADS:-4}
mkdir -p "$out"
rumur --threads "$threads" --pack-state off --output "$out/tracker_pipeline.c" "$here/tracker_pipeline.m"
cc -O2 -mcx16 -o "$out/tracker_pipeline" "$out/tracker_pipeline.c" -lpthread
"$out/tracker_pipeline"
