#!/usr/bin/env python3
"""Compare a level's design description with its release's, key by key.

Only the clk_core period and target, the functional SDC and the folder of the
RTL copy may differ. The period must be the limits' functional period of
clk_core, and the SDC and the RTL copy must exist where they are named. A
level that keeps the release's period or SDC gives the same value there.

With --derivative the reference is the level that a derivative is built from,
and only the folder of the RTL copy may differ. With --rtl-folder the level's
RTL copy must lie in that folder. Each --swap-file OLD=NEW lets the derivative
name file NEW where the reference names OLD, and each --swap-macro OLD=NEW the
same in the macro list. Every swap must take place, at the reference's own
place in the list.

With --configs REFERENCE LEVEL the two sign-off configurations' modes are
compared too, their included files followed: the modes must be the same, the
level's func mode must name --sdc and its shift mode --shift-sdc, and each of
the two SDCs must set func_core_period to the limits' period.
"""

import argparse
import difflib
import json
import re
import sys
import tomllib
from pathlib import Path, PurePosixPath

DEFAULT_SDC = "constraints/garret_npd_1ghz_func.sdc"
GRADE_CLOCK = "clk_core"


class Unreadable(Exception):
    pass


def read_json(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"can't read {path}: {error}") from error


def func_period(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"can't read {path}: {error}") from error
    clocks = limits.get("timing", {}).get("clock", [])
    periods = [clock.get("period_ns") for clock in clocks
               if clock.get("name") == [GRADE_CLOCK] and clock.get("modes") == ["func"]]
    if len(periods) != 1:
        raise Unreadable(f"{path} has {len(periods)} func entries for {GRADE_CLOCK}, not one")
    period = periods[0]
    if not is_number(period) or period <= 0:
        raise Unreadable(f"{path} gives {GRADE_CLOCK} a func period of {period!r}")
    return period


def config_modes(path, seen=None):
    """The [[mode]] entries of a sign-off configuration and the files it includes."""
    seen = set() if seen is None else seen
    if path in seen:
        raise Unreadable(f"{path} is included twice")
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"can't read {path}: {error}") from error
    includes = config.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    modes = []
    for included in includes:
        modes += config_modes(Path(included), seen)
    modes += config.get("mode", [])
    return modes


def mode_table(path):
    table = {}
    for mode in config_modes(path):
        name = mode.get("name")
        if name in table:
            raise Unreadable(f"{path} names mode {name!r} twice")
        table[name] = mode.get("sdc")
    return table


def sdc_period_ps(path):
    try:
        text = Path(path).read_text(encoding="utf-8")
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error}") from error
    values = re.findall(r"^\s*set\s+func_core_period\s+(\S+)\s*$", text, re.M)
    if len(values) != 1:
        return None
    try:
        return float(values[0])
    except ValueError:
        return None


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def same(reference, grade):
    return type(reference) is type(grade) and reference == grade


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def show(value):
    return json.dumps(value)


class Comparison:
    def __init__(self, period, sdc, root, derivative=False, rtl_folder=None, file_swaps=None, macro_swaps=None):
        self.period = period
        self.sdc = sdc
        self.root = root
        self.derivative = derivative
        self.rtl_folder = rtl_folder
        self.file_swaps = file_swaps or {}
        self.macro_swaps = macro_swaps or {}
        self.allowed = 0
        self.failures = 0

    def allow(self, path, text):
        print(f"allowed {path}: {text}")
        self.allowed += 1

    def fail(self, path, text):
        print(f"FAIL {path}: {text}")
        self.failures += 1

    def walk(self, reference, grade, path):
        if isinstance(reference, dict) and isinstance(grade, dict):
            self.walk_object(reference, grade, path)
        elif isinstance(reference, list) and isinstance(grade, list):
            self.walk_list(reference, grade, path)
        elif not same(reference, grade):
            self.fail(path, f"{show(reference)} in the reference, {show(grade)} in the level")

    def walk_object(self, reference, grade, path):
        for key in reference:
            child = f"{path}.{key}" if path else key
            if key not in grade:
                self.fail(child, "missing in the level")
            elif child == "files":
                self.files(reference[key], grade[key])
            elif child == "flow.sdc":
                self.functional_sdc(reference[key], grade[key])
            elif child == "macros" and self.macro_swaps:
                self.macros(reference[key], grade[key])
            elif self.grade_clock_key(reference, key, path):
                self.clock_period(reference[key], grade[key], child)
            else:
                self.walk(reference[key], grade[key], child)
        for key in grade:
            if key not in reference:
                self.fail(f"{path}.{key}" if path else key, "not in the reference")

    def grade_clock_key(self, clock, key, path):
        return (path.startswith("clocks[") and path.count(".") == 0
                and clock.get("port") == GRADE_CLOCK and key in ("period_ns", "target_ns"))

    def walk_list(self, reference, grade, path):
        if len(reference) == len(grade):
            for index, (left, right) in enumerate(zip(reference, grade)):
                self.walk(left, right, f"{path}[{index}]")
            return

        # dropped and added entries, each by its place in its own list
        self.fail(path, f"{len(reference)} entries in the reference, {len(grade)} in the level")
        matcher = difflib.SequenceMatcher(a=[show(item) for item in reference],
                                          b=[show(item) for item in grade], autojunk=False)
        for tag, start, end, grade_start, grade_end in matcher.get_opcodes():
            for index in range(start, end) if tag in ("delete", "replace") else ():
                self.fail(f"{path}[{index}]", f"{show(reference[index])} missing in the level")
            for index in range(grade_start, grade_end) if tag in ("insert", "replace") else ():
                self.fail(f"{path}[{index}]", f"{show(grade[index])} not in the reference")

    def clock_period(self, reference, grade, path):
        if not is_number(grade) or grade != self.period:
            self.fail(path, f"{show(grade)} in the level, the limits' func period of {GRADE_CLOCK} is {show(self.period)}")
        elif same(reference, grade):
            return
        elif self.derivative:
            self.fail(path, f"{show(reference)} in the reference, {show(grade)} in the derivative")
        else:
            self.allow(path, f"{show(reference)} -> {show(grade)}, the limits' func period of {GRADE_CLOCK}")

    def functional_sdc(self, reference, grade):
        if grade != [self.sdc]:
            self.fail("flow.sdc", f"{show(grade)} in the level, must be exactly [{show(self.sdc)}]")
        elif not (self.root / self.sdc).is_file():
            self.fail("flow.sdc", f"{self.sdc} does not exist")
        elif grade != reference and self.derivative:
            self.fail("flow.sdc", f"{show(reference)} in the reference, {show(grade)} in the derivative")
        elif grade != reference:
            self.allow("flow.sdc", f"{show(reference)} -> {show(grade)}")

    def files(self, reference, grade):
        if not (isinstance(reference, list) and isinstance(grade, list)
                and all(isinstance(name, str) for name in reference + grade)):
            self.fail("files", "must be a list of file names in both descriptions")
            return
        if len(reference) != len(grade):
            self.fail("files", f"{len(reference)} files in the reference, {len(grade)} in the level")
            return

        ok = True
        swapped = []
        names = [PurePosixPath(name).name for name in reference]
        for old in self.file_swaps:
            if old not in names:
                self.fail("files", f"the reference names no {old} for the level to replace")
                ok = False
        for index, (left, right) in enumerate(zip(reference, grade)):
            name = PurePosixPath(left).name
            expected = self.file_swaps.get(name, name)
            if PurePosixPath(right).name != expected:
                self.fail(f"files[{index}]", f"{show(right)} in the level, {show(left)} in the reference"
                          + (f", which the level must replace by {expected}" if expected != name else ""))
                ok = False
            elif expected != name:
                swapped.append((index, name, expected))
        folders = sorted({str(PurePosixPath(name).parent) for name in grade})
        reference_folders = sorted({str(PurePosixPath(name).parent) for name in reference})
        if len(folders) > 1:
            self.fail("files", f"the level's files lie in {len(folders)} folders: {', '.join(folders)}")
            return
        if not grade:
            return
        folder = folders[0]
        if folder in reference_folders:
            self.fail("files", f"the level's folder {folder} is the reference's")
            return
        if self.rtl_folder is not None and folder != self.rtl_folder:
            self.fail("files", f"the level's folder {folder} is not {self.rtl_folder}")
            return
        built = (self.root / folder).is_dir()
        for index, name in enumerate(grade if built else []):
            if not (self.root / name).is_file():
                self.fail(f"files[{index}]", f"{name} is not a file")
                ok = False
        if ok:
            note = "" if built else f", not looked at as {folder} is not built"
            self.allow("files", f"{len(grade)} files from {', '.join(reference_folders)} -> {folder}{note}")
            for index, old, new in swapped:
                self.allow(f"files[{index}]", f"{old} -> {new}")

    def modes(self, reference_path, level_path, shift_sdc):
        reference = mode_table(reference_path)
        level = mode_table(level_path)
        if sorted(reference, key=str) != sorted(level, key=str):
            self.fail("modes", f"{sorted(reference, key=str)} in the reference, {sorted(level, key=str)} in the level")
            return
        wanted = {"func": self.sdc, "shift": shift_sdc}
        for name in sorted(reference, key=str):
            path = f"modes.{name}.sdc"
            if name not in wanted:
                if not same(reference[name], level[name]):
                    self.fail(path, f"{show(reference[name])} in the reference, {show(level[name])} in the level")
                continue
            if level[name] != [wanted[name]]:
                self.fail(path, f"{show(level[name])} in the level, must be exactly [{show(wanted[name])}]")
                continue
            period = sdc_period_ps(self.root / wanted[name])
            if period is None or abs(period - self.period * 1000) > 1e-6:
                self.fail(path, f"{wanted[name]} sets func_core_period to {period}, "
                          f"not the limits' {self.period * 1000:g} ps")
            elif same(reference[name], level[name]):
                continue
            else:
                self.allow(path, f"{show(reference[name])} -> {show(level[name])}")

    def macros(self, reference, grade):
        if not (isinstance(reference, list) and isinstance(grade, list)
                and all(isinstance(name, str) for name in reference + grade)):
            self.fail("macros", "must be a list of macro names in both descriptions")
            return
        for old in self.macro_swaps:
            if old not in reference:
                self.fail("macros", f"the reference names no {old} for the level to replace")
        if len(reference) != len(grade):
            self.fail("macros", f"{len(reference)} macros in the reference, {len(grade)} in the level")
            return
        for index, (left, right) in enumerate(zip(reference, grade)):
            expected = self.macro_swaps.get(left, left)
            if right != expected:
                self.fail(f"macros[{index}]", f"{show(right)} in the level, {show(left)} in the reference"
                          + (f", which the level must replace by {show(expected)}" if expected != left else ""))
            elif expected != left:
                self.allow(f"macros[{index}]", f"{left} -> {right}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", type=Path, help="release's design.json")
    parser.add_argument("grade", type=Path, help="level's design.json")
    parser.add_argument("--limits", type=Path, required=True, help="level's limits TOML")
    parser.add_argument("--sdc", default=DEFAULT_SDC, help="level's functional SDC")
    parser.add_argument("--root", type=Path, default=Path("."), help="folder that the descriptions' paths start from")
    parser.add_argument("--label", default="grade", help="name of the level in the verdict line")
    parser.add_argument("--derivative", action="store_true",
                        help="the reference is a level: its clk_core period and SDC stay, only the RTL folder differs")
    parser.add_argument("--rtl-folder", help="folder that the level's RTL copy must lie in")
    parser.add_argument("--configs", nargs=2, type=Path, metavar=("REFERENCE", "LEVEL"),
                        help="sign-off configurations whose modes are compared")
    parser.add_argument("--shift-sdc", help="level's scan shift SDC, with --configs")
    parser.add_argument("--swap-file", action="append", default=[], metavar="OLD=NEW",
                        help="file name that the level names in place of the reference's")
    parser.add_argument("--swap-macro", action="append", default=[], metavar="OLD=NEW",
                        help="macro that the level names in place of the reference's")
    args = parser.parse_args()

    swaps = {}
    for option, pairs in (("--swap-file", args.swap_file), ("--swap-macro", args.swap_macro)):
        swaps[option] = {}
        for pair in pairs:
            old, _, new = pair.partition("=")
            if not old or not new or old == new or old in swaps[option]:
                parser.error(f"{option} {pair}: give OLD=NEW with two different names, each OLD once")
            swaps[option][old] = new

    try:
        period = func_period(args.limits)
        reference = read_json(args.reference)
        grade = read_json(args.grade)
    except Unreadable as error:
        print(f"check_grade_design: {error}")
        print(f"{args.label} design: FAIL, input unreadable")
        return 2
    if not isinstance(reference, dict) or not isinstance(grade, dict):
        print("check_grade_design: a design description must be a JSON object")
        print(f"{args.label} design: FAIL, input unreadable")
        return 2

    rtl_folder = None if args.rtl_folder is None else str(PurePosixPath(args.rtl_folder))
    comparison = Comparison(period, args.sdc, args.root, args.derivative, rtl_folder,
                            swaps["--swap-file"], swaps["--swap-macro"])
    comparison.walk(reference, grade, "")
    if args.configs:
        if not args.shift_sdc:
            parser.error("--configs needs --shift-sdc")
        try:
            comparison.modes(args.configs[0], args.configs[1], args.shift_sdc)
        except Unreadable as error:
            print(f"check_grade_design: {error}")
            print(f"{args.label} design: FAIL, input unreadable")
            return 2
    if comparison.failures:
        print(f"{args.label} design: FAIL, {plural(comparison.failures, 'difference')} not allowed, {comparison.allowed} allowed")
        return 1
    print(f"{args.label} design: PASS, {plural(comparison.allowed, 'allowed difference')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
