#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if dirty else "")


# Each entry is the name in the hand-off, the file it is copied from and the
# command that wrote that file.
def hand_off_set(level, stage):
    build = f"build/{level}"
    views = f"{build}/views"
    final = f"make final LEVEL={level}"
    entries = [
        (f"{level}.gds", f"{build}/final.gds", f"{final} (GDS streamed from the final DEF)"),
        (f"{level}.v", f"{build}/final.v", f"{final} ({stage})"),
        (f"{level}.def", f"{build}/final.def", f"{final} ({stage})"),
        (f"{level}.lef", f"{views}/{level}.lef", f"make views LEVEL={level}"),
    ]
    for corner in CORNERS:
        entries.append((f"{level}_{corner}.lib", f"{views}/{level}_{corner}.lib", f"make views LEVEL={level}"))
    for corner in CORNERS:
        entries.append((f"{level}_{corner}.spef", f"{build}/final_{corner}.spef",
                        f"{final} ({stage}, extraction at {corner})"))
    for mode in MODES:
        entries.append((f"{level}.{mode}.sdc", f"constraints/{level}.{mode}.sdc", "committed constraints"))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--final-stage", nargs="*", default=[], help="LEVEL=STAGE that writes the final files")
    options = parser.parse_args()
    stages = dict(item.split("=", 1) for item in options.final_stage)

    shutil.rmtree(options.out, ignore_errors=True)
    rows = []
    missing = []
    for level in options.levels:
        os.makedirs(os.path.join(options.out, level), exist_ok=True)
        entries = hand_off_set(level, stages.get(level, "10_final"))
        for name, source, command in entries:
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                missing.append((level, name, source, command))
                continue
            target = os.path.join(options.out, level, name)
            shutil.copyfile(source, target)
            rows.append((f"{level}/{name}", sha256(target), os.path.getsize(target), source, command))

        # Files the views rule writes beyond the expected ones go out too
        expected = {source for _, source, _ in entries}
        for extra in sorted(glob.glob(f"build/{level}/views/*.lef") + glob.glob(f"build/{level}/views/*.lib")):
            if extra not in expected:
                target = os.path.join(options.out, level, os.path.basename(extra))
                shutil.copyfile(extra, target)
                rows.append((f"{level}/{os.path.basename(extra)}", sha256(target), os.path.getsize(target), extra,
                             f"make views LEVEL={level}"))

    with open(os.path.join(options.out, "MANIFEST.tsv"), "w") as out:
        out.write(f"# commit {commit()}\n")
        out.write("file\tsha256\tbytes\tsource\tcommand\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
        for level, name, source, command in missing:
            out.write(f"{level}/{name}\tMISSING\t0\t{source}\t{command}\n")
    with open(os.path.join(options.out, "SHA256SUMS"), "w") as out:
        for path, digest, _, _, _ in rows:
            out.write(f"{digest}  {path}\n")

    print(f"{len(rows)} files in {options.out}, listed in {options.out}/MANIFEST.tsv")
    for level, name, source, command in missing:
        print(f"  missing {level}/{name}: {source} was not written ({command})")
    if missing:
        print(f"HAND-OFF INCOMPLETE: {len(missing)} files missing")
        return 1
    print("HAND-OFF COMPLETE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
