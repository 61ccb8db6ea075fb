#!/usr/bin/env python3
"""Hand-off package: each file stamped with its run and commit, and a manifest."""

import argparse
import hashlib
import json
import pathlib
import shutil
import sys

# Comment syntax by file type; GDS has none, and JSON carries its own stamp
COMMENTS = {
    ".v": ("// ", ""),
    ".spef": ("// ", ""),
    ".sdc": ("# ", ""),
    ".lef": ("# ", ""),
    ".bsd": ("-- ", ""),
    ".lib": ("/* ", " */"),
}
UNSTAMPED = {".gds"}
MANIFEST = "MANIFEST.sha256"


class PackageError(Exception):
    pass


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp_lines(name, source, run, commit):
    return [f"{name}: hand-off file of the merge block",
            f"run {run}, commit {commit}",
            f"made from {source}"]


def add_file(name, source, out, run, commit, build):
    source = pathlib.Path(source)
    if not source.is_file() or source.stat().st_size == 0:
        raise PackageError(f"{name}: no file {source}")
    target = out / name
    suffix = target.suffix
    try:
        shown = source.resolve().relative_to(build.resolve())
        shown = f"build/{shown}"
    except ValueError:
        shown = str(source)
    if suffix in UNSTAMPED:
        shutil.copyfile(source, target)
        return "no header, see the manifest"
    if suffix == ".json":
        generated = json.loads(source.read_text()).get("generated", {})
        if generated.get("run") != run or generated.get("commit") != commit:
            raise PackageError(f"{name}: {source} was made at run {generated.get('run')}, commit "
                               f"{generated.get('commit')}, not run {run}, commit {commit}")
        shutil.copyfile(source, target)
        return "stamp in its 'generated' entry"
    if suffix not in COMMENTS:
        raise PackageError(f"{name}: no header format for {suffix} files")
    opening, closing = COMMENTS[suffix]
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for line in stamp_lines(name, shown, run, commit):
            writer.write(f"{opening}{line}{closing}\n".encode())
        shutil.copyfileobj(reader, writer, 1 << 20)
    return "header comment"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="package folder, emptied first")
    parser.add_argument("--build", required=True, help="build folder, for shorter source names")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--file", nargs=2, action="append", required=True, metavar=("NAME", "SOURCE"))
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    build = pathlib.Path(args.build)
    try:
        names = [name for name, _ in args.file]
        if len(set(names)) != len(names) or MANIFEST in names:
            raise PackageError("a file name is given twice or clashes with the manifest")
        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)
        lines = ["# Hand-off package of the merge block",
                 f"# run {args.run}, commit {args.commit}",
                 "# Check with: sha256sum -c " + MANIFEST]
        for name, source in args.file:
            how = add_file(name, source, out, args.run, args.commit, build)
            digest = file_sha256(out / name)
            lines.append(f"{digest}  {name}")
            print(f"handoff_package: {name} ({how})")
        (out / MANIFEST).write_text("\n".join(lines) + "\n")
    except (PackageError, OSError, ValueError) as error:
        sys.exit(f"handoff_package: FAIL {error}")
    print(f"handoff_package: {len(args.file)} files and {MANIFEST} in {out}, run {args.run}, commit {args.commit}")


if __name__ == "__main__":
    main()
