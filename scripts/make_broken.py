#!/usr/bin/env python3
"""Copy of a netlist, DEF, RTL folder or SDC with one planted fault from tests/cases, and a note of it."""

import argparse
import importlib.util
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

import netlist
import scan_chains

PROJECT_ROOT = pathlib.Path(__file__).resolve().parent.parent


class Copy:
    """The input and output of one fault's edit script, with the edits that several scripts share.

    A script's plant(copy) writes the copy and returns the facts that the check must report.
    """

    def __init__(self, source, target, config):
        self.source = source
        self.target = target
        self.config = config

    def read(self):
        return self.source.read_text()

    def write(self, text):
        self.target.write_text(text)

    def lef(self):
        """Every LEF macro of the level whose flow configuration --config names."""
        from check_floorplan import flow_settings
        from lefdef import read_lef
        if self.config is None:
            sys.exit("make_broken: this case needs --config")
        settings = flow_settings(os.path.abspath(self.config), os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        return read_lef([settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split())

    def chain_flops(self, top, chain):
        tracer = scan_chains.Tracer(netlist.read(str(self.source)))
        path = tracer.trace(top, f"scan_in[{chain}]")
        if path["fault"]:
            sys.exit(f"make_broken: chain {chain} of the good netlist does not trace: {path['fault']}")
        return path["order"]

    @staticmethod
    def replace_pins(text, changes):
        """Connect pins of instances to other nets, given as {instance: {pin: net}}, in the netlist text."""
        statement = re.compile(r"^(\s*\w+\s+)(\\\S+|\w+)(\s*\()([^;]*)(\);)", re.M)
        done = set()

        def change(match):
            name = match.group(2)
            if name not in changes:
                return match.group(0)
            body = match.group(4)
            for pin, net in changes[name].items():
                connection = re.compile(r"\." + pin + r"\(([^()]*)\)")
                if len(connection.findall(body)) != 1:
                    sys.exit(f"make_broken: {name} has no single .{pin}()")
                body = connection.sub(lambda _: f".{pin}({net})", body)
            done.add(name)
            return match.group(1) + name + match.group(3) + body + match.group(5)

        text = statement.sub(change, text)
        missing = set(changes) - done
        if missing:
            sys.exit(f"make_broken: no instance {sorted(missing)[0]}")
        return text

    @staticmethod
    def flop_pins(text, pattern):
        """Instances of scan flops whose names match, with their pins, from the netlist text."""
        flops = {}
        for match in re.finditer(r"^\s*(SDF[HL]x\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M):
            if re.search(pattern, match.group(2)):
                flops[match.group(2)] = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        return flops

    @staticmethod
    def add_to_module(text, module, wires, instances):
        """Declare wires at the head of a module's body and add instances at its end."""
        start = re.search(r"^module\s+" + re.escape(module) + r"\b[^;]*;", text, re.M)
        if start is None:
            sys.exit(f"make_broken: no module {module}")
        end = text.index("\nendmodule", start.end())
        return (text[:start.end()] + "\n" + "\n".join(wires) + text[start.end():end] + "\n"
                + "\n".join(instances) + text[end:])


def run_script(case, source, target, config):
    spec = importlib.util.spec_from_file_location(case.stem, case)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.plant(Copy(source, target, config)) or {}


def apply_patch(case, source, target):
    text = case.read_text()
    files = re.findall(r"^\+\+\+ b/(\S+)", text, re.M)
    if not files:
        sys.exit(f"make_broken: {case.name} changes no file")
    command = ["patch", "--batch", "--fuzz=0", "--reject-file=-", "--no-backup-if-mismatch", "--silent"]
    if source.is_dir():
        # The patch names files from the project's root, as patch -p1 there takes it.
        folder = source.resolve().relative_to(PROJECT_ROOT)
        outside = [name for name in files if not pathlib.Path(name).is_relative_to(folder)]
        if outside:
            sys.exit(f"make_broken: {case.name} changes {outside[0]}, outside {folder}")
        shutil.copytree(source, target)
        command += ["-d", str(target), f"-p{len(folder.parts) + 1}"]
    else:
        if len(files) != 1 or pathlib.Path(files[0]).name != source.name:
            sys.exit(f"make_broken: {case.name} does not change {source.name} alone")
        # patch refuses to write through a symbolic link, as build/ may be.
        command += ["-o", str(target.parent.resolve() / target.name), str(source.resolve())]
    result = subprocess.run(command, input=text, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"make_broken: {case.name} does not apply to {source}: {(result.stdout + result.stderr).strip()}")
    return {key: value.strip() for key, value in re.findall(r"^Note: (\S+) (.*)$", text, re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=pathlib.Path, help="fault from tests/cases: a patch or a Python edit script")
    parser.add_argument("--input", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True, help="the copy, which may be the input itself")
    parser.add_argument("--note", type=pathlib.Path, help="file for the facts that the check must report")
    parser.add_argument("--config", help="flow configuration of the level, for its LEFs")
    args = parser.parse_args()

    if not args.input.exists():
        sys.exit(f"make_broken: no {args.input}")

    # The copy is made beside the output and moved over it at the end, so the
    # output may be the input, as where the fault is planted in a copy of the build.
    args.output.parent.mkdir(parents=True, exist_ok=True)
    scratch = pathlib.Path(tempfile.mkdtemp(prefix=".make_broken_", dir=args.output.parent))
    try:
        draft = scratch / args.output.name
        if args.case.suffix == ".patch":
            facts = apply_patch(args.case, args.input, draft)
        elif args.case.suffix == ".py":
            facts = run_script(args.case, args.input, draft, args.config)
        else:
            sys.exit(f"make_broken: {args.case.name} is neither a patch nor a Python script")
        if not draft.exists():
            sys.exit(f"make_broken: {args.case.name} wrote no copy")
        if args.output.is_dir():
            shutil.rmtree(args.output)
        os.replace(draft, args.output)
    finally:
        shutil.rmtree(scratch, ignore_errors=True)

    if args.note:
        args.note.write_text(f"case {args.case.name}\n" + "".join(f"{key} {value}\n" for key, value in facts.items()))
    print(f"make_broken: {args.case.name} planted in {args.output}" + (f", note in {args.note}" if args.note else ""))


if __name__ == "__main__":
    main()
