#!/usr/bin/env python3
# ============================================================================
# stage.py : rerun a flow stage only when its inputs' content changes
# ============================================================================

import hashlib
import subprocess
import sys
from pathlib import Path

# usage: stage.py NAME OUTPUT... --inputs FILE... -- COMMAND...
# The stage is skipped when every output exists and the hash of the command
# and of every input file's content equals the one kept from the last run.


def main():
    args = sys.argv[1:]
    split = args.index("--")
    command = args[split + 1:]
    head = args[:split]
    marker = head.index("--inputs")
    name, outputs = head[0], head[1:marker]
    inputs = head[marker + 1:]

    digest = hashlib.sha256(" ".join(command).encode())
    for path in sorted(inputs):
        digest.update(path.encode())
        digest.update(Path(path).read_bytes())
    stamp = Path("build") / "stamps" / f"{name}.sha256"
    stamp.parent.mkdir(parents=True, exist_ok=True)

    if stamp.exists() and stamp.read_text() == digest.hexdigest() and all(Path(o).exists() for o in outputs):
        print(f"{name}: inputs unchanged, kept")
        return 0

    # Outputs of an earlier run must not pass for those of a failed one.
    stamp.unlink(missing_ok=True)
    for output in outputs:
        Path(output).unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode == 0:
        stamp.write_text(digest.hexdigest())
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
