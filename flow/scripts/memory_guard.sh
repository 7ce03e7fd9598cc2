#!/usr/bin/env bash
# Detailed routing of the block peaked at 46.1 GB of resident memory (run r09) on a machine with 47 GB, and with the
# M1 to M2 rail vias at 0.144 um pitch at 36,592,316 kB (34.9 GiB, run r19) with no page swapped. Memory and swap
# together must reach ROUTE_MEMORY_GB (GiB) before the router starts, 44 by default, r19's peak and a quarter more;
# where they don't, a swap file makes up the difference, since a router killed for memory loses the whole stage.
set -euo pipefail

need_gb=${ROUTE_MEMORY_GB:-44}
swap_file=${ROUTE_SWAP_FILE:-/var/cache/pws-route-swap}

total_kb() {
  awk '/^(MemTotal|SwapTotal):/ {sum += $2} END {print sum}' /proc/meminfo
}

have_gb=$(( $(total_kb) / 1048576 ))
echo "memory and swap: $have_gb GB, needed: $need_gb GB"
if [ "$have_gb" -ge "$need_gb" ]; then
  exit 0
fi

missing_gb=$(( need_gb - have_gb + 1 ))
if [ -e "$swap_file" ] && ! grep -q "^$swap_file " /proc/swaps; then
  echo "using the swap file $swap_file"
  swapon "$swap_file"
elif [ ! -e "$swap_file" ]; then
  echo "adding a swap file of $missing_gb GB at $swap_file"
  fallocate -l "${missing_gb}G" "$swap_file"
  chmod 600 "$swap_file"
  mkswap "$swap_file" > /dev/null
  swapon "$swap_file"
fi

have_gb=$(( $(total_kb) / 1048576 ))
echo "memory and swap: $have_gb GB"
[ "$have_gb" -ge "$need_gb" ]
