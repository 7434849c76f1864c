#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CONNECTION = ".cfg_shadow(cfg_shadow)"
INSERT = """  logic [CONFIG_BITS-1:0] cfg_shadow_ring;

  bmd_crossing_delay u_crossing_delay (
    .ring_shadow(cfg_shadow_ring),
    .cfg_shadow(cfg_shadow)
  );

"""


def split(text):
    """bmd.sv with the ring's shadow reaching the clk side through bmd_crossing_delay."""
    instances = list(re.finditer(r"^  bmd_ring\b[^;]*?\);\n", text, re.M | re.S))
    if len(instances) != 1:
        raise SystemExit(f"split_shadow: {len(instances)} instances of bmd_ring, expected one")
    instance = instances[0]
    body = instance.group(0)
    if body.count(CONNECTION) != 1:
        raise SystemExit(f"split_shadow: the ring instance connects {CONNECTION} "
                         f"{body.count(CONNECTION)} times, expected once")
    body = body.replace(CONNECTION, ".cfg_shadow(cfg_shadow_ring)")
    return text[:instance.start()] + INSERT + body + text[instance.end():]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: split_shadow.py BMD_SV OUT")
    source, target = map(Path, sys.argv[1:])
    target.write_text(split(source.read_text()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
