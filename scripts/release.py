#!/usr/bin/env python3
"""A level's released layout: its build products, compressed in the repository, with the digest of the inputs
that made them.

A release stands for a build of the same inputs only: the flow's stages repeat exactly at their pinned thread
counts, so a build from sources whose digest matches gives the same files. The digest covers the content of every
source file that the make rules name, the make variables that reach the stages, the tools' versions and the
platform's file list. 'state' prints 'current' when the release matches the checkout and the machine, and
otherwise 'stale' or 'absent' with the first difference; 'unpack' writes one file back into the build folder and
fails on a content that differs from the recorded one.

    release.py state  --release DIR --source FILE... --var NAME=VALUE...
    release.py pack   --release DIR --build DIR --file PATH... --run NAME --commit SHA [--stage NAME] --source ... --var ...
    release.py stage  --release DIR
    release.py unpack --release DIR --build DIR --file PATH
"""
import argparse
import hashlib
import json
import lzma
import os
import shutil
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST.json"
TOOLS = {"openroad": ["openroad", "-version"], "yosys": ["yosys", "-V"], "signoff": ["signoff", "--version"],
         "sta": ["sta", "-version"]}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tools():
    versions = {}
    for name, command in TOOLS.items():
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60, stdin=subprocess.DEVNULL)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"release: {name} does not run: {error}")
        if result.returncode != 0:
            sys.exit(f"release: '{' '.join(command)}' exited {result.returncode}")
        versions[name] = (result.stdout + result.stderr).strip().splitlines()[0].strip()
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    if not platform.is_dir():
        sys.exit(f"release: no platform at {platform}")
    listing = sorted(f"{path.relative_to(platform)} {path.stat().st_size}" for path in platform.rglob("*") if path.is_file())
    versions["platform"] = hashlib.sha256("\n".join(listing).encode()).hexdigest()
    return versions


def inputs(arguments):
    sources = {}
    for name in sorted(set(arguments.source)):
        if not Path(name).is_file():
            sys.exit(f"release: source {name} is missing")
        sources[name] = sha256(name)
    variables = {}
    for item in arguments.var:
        if "=" not in item:
            sys.exit(f"release: variable '{item}' has no '='")
        key, value = item.split("=", 1)
        variables[key] = value
    return {"sources": sources, "variables": variables, "tools": tools()}


def digest_of(record):
    return hashlib.sha256(json.dumps(record, sort_keys=True).encode()).hexdigest()


def load(release):
    path = Path(release) / MANIFEST
    if not path.is_file():
        return None
    with open(path) as stream:
        return json.load(stream)


def difference(old, new):
    for part in ("tools", "variables", "sources"):
        for key in sorted(set(old[part]) | set(new[part])):
            if old[part].get(key) != new[part].get(key):
                if key not in new[part]:
                    return f"{part[:-1]} {key} is no longer an input"
                if key not in old[part]:
                    return f"{part[:-1]} {key} is a new input"
                return f"{part[:-1]} {key} differs"
    return None


def state(arguments):
    manifest = load(arguments.release)
    if manifest is None:
        print(f"absent: no {MANIFEST} in {arguments.release}")
        return
    current = inputs(arguments)
    if manifest["digest"] == digest_of(current):
        print("current")
        return
    print(f"stale: {difference(manifest['inputs'], current) or 'digest differs'}")


def pack(arguments):
    record = inputs(arguments)
    release = Path(arguments.release)
    files = {}
    staging = release.with_name(release.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    for name in arguments.file:
        built = Path(arguments.build) / name
        if not built.is_file():
            sys.exit(f"release: {built} is missing")
        packed = staging / "files" / (name + ".xz")
        packed.parent.mkdir(parents=True, exist_ok=True)
        subprocess.run(["xz", "-9", "-T4", "-c", str(built)], stdout=open(packed, "wb"), check=True)
        files[name] = {"sha256": sha256(built), "bytes": built.stat().st_size}
    manifest = {"what": "released layout of a level: build products with the digest of their inputs",
                "generator": "scripts/release.py pack, run by make part-release; do not edit",
                "run": arguments.run, "commit": arguments.commit, "stage": arguments.stage,
                "digest": digest_of(record), "inputs": record,
                "files": files}
    with open(staging / MANIFEST, "w") as stream:
        json.dump(manifest, stream, indent=1, sort_keys=True)
        stream.write("\n")
    shutil.rmtree(release, ignore_errors=True)
    staging.rename(release)
    print(f"release: {len(files)} files of run {arguments.run} in {release}")


def unpack(arguments):
    manifest = load(arguments.release)
    if manifest is None:
        sys.exit(f"release: no {MANIFEST} in {arguments.release}")
    name = arguments.file
    if name not in manifest["files"]:
        sys.exit(f"release: {name} is not in the release")
    expected = manifest["files"][name]["sha256"]
    target = Path(arguments.build) / name
    if target.is_file() and sha256(target) == expected:
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_name(target.name + ".unpack")
    with lzma.open(Path(arguments.release) / "files" / (name + ".xz")) as source, open(partial, "wb") as sink:
        shutil.copyfileobj(source, sink, 1 << 20)
    if sha256(partial) != expected:
        partial.unlink()
        sys.exit(f"release: {name} unpacks to a content other than the recorded one")
    partial.rename(target)
    print(f"release: unpacked {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["state", "pack", "unpack", "stage"])
    parser.add_argument("--release", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--source", nargs="*", default=[])
    parser.add_argument("--var", nargs="*", default=[])
    parser.add_argument("--file", nargs="*", default=[])
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    parser.add_argument("--stage", default="", help="the last stage whose result the release holds")
    arguments = parser.parse_args()
    if arguments.command == "unpack":
        if len(arguments.file) != 1:
            sys.exit("release: unpack takes one --file")
        arguments.file = arguments.file[0]
        unpack(arguments)
    elif arguments.command == "pack":
        if not arguments.run or not arguments.commit:
            sys.exit("release: pack needs --run and --commit")
        pack(arguments)
    elif arguments.command == "stage":
        manifest = load(arguments.release)
        if manifest is None or not manifest.get("stage"):
            sys.exit(f"release: {arguments.release} records no stage")
        print(manifest["stage"])
    else:
        state(arguments)


if __name__ == "__main__":
    main()
