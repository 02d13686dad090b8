#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def digest(path):
    try:
        with open(path, "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()
    except FileNotFoundError:
        return "missing"


def read_manifest(path):
    stamps = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            kind, _, rest = line.strip().partition(" ")
            if not kind:
                continue
            if kind == "stamp":
                current = stamps.setdefault(rest, {"lines": [], "names": [], "files": []})
            elif current is None or kind not in ("file", "setting"):
                sys.exit(f"{path}:{number}: unexpected line: {line.strip()}")
            elif kind == "file":
                current["lines"].append(f"{digest(rest)}  {rest}")
                current["names"].append(rest)
                current["files"].append(rest)
            else:
                current["lines"].append(rest)
                current["names"].append(rest.partition(" = ")[0])
    return stamps


def changed_names(old_lines, stage):
    names = [name for name, line in zip(stage["names"], stage["lines"]) if line not in old_lines]
    if not names:
        names = ["the list of inputs"]
    return names


def newest_input(files):
    times = [os.stat(path).st_mtime for path in files if os.path.exists(path)]
    return max(times) if times else None


def read_text(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return handle.read()


def replace_text(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    temporary = f"{path}.{os.getpid()}"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def dry_run_path(path):
    folder, name = os.path.split(path)
    return os.path.join(folder, "dry_run", name)


# A dry run writes its own copy of each stamp and leaves the real one alone, so that an edit that is
# undone after a dry run reruns nothing.
def write_stamp(path, stage, dry_run):
    text = "".join(line + "\n" for line in stage["lines"])
    old_text = read_text(path)
    target = dry_run_path(path) if dry_run else path

    if text == old_text:
        if dry_run:
            replace_text(target, text)
            moment = os.stat(path).st_mtime
            os.utime(target, (moment, moment))
        return

    replace_text(target, text)

    # A new stamp takes the date of its newest input, so that a build folder made before stamps existed
    # is judged by date once, as before, and is not rebuilt whole.
    if old_text is None:
        moment = newest_input(stage["files"])
        if moment is not None:
            os.utime(target, (moment, moment))
        return

    names = changed_names(set(old_text.splitlines()), stage)
    print(f"inputs changed for {path}: {' '.join(names)}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite each stage's stamp when the content of its files or its settings change.")
    parser.add_argument("manifest", help="lines 'stamp PATH', then 'file PATH' and 'setting NAME = value'")
    parser.add_argument("--dry-run", action="store_true", help="write each stamp to dry_run/ beside it")
    arguments = parser.parse_args()
    for path, stage in read_manifest(arguments.manifest).items():
        write_stamp(path, stage, arguments.dry_run)


if __name__ == "__main__":
    main()
