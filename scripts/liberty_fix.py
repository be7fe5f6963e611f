#!/usr/bin/env python3
import argparse
import re
import sys

from liberty.lexer import LibertyLexer
from liberty.parser import LibertyParser
from liberty.tokenized import tokenize
from liberty.types import EscapedString, WithUnit

# UNITS
# Values as the Liberty reference lists them, in their own case.
UNITS = {
    "time_unit": ["1ps", "10ps", "100ps", "1ns"],
    "voltage_unit": ["1mV", "10mV", "100mV", "1V"],
    "current_unit": ["1uA", "10uA", "100uA", "1mA", "10mA", "100mA", "1A"],
    "pulling_resistance_unit": ["1ohm", "10ohm", "100ohm", "1kohm"],
    "leakage_power_unit": ["1mW", "100uW", "10uW", "1uW", "100nW", "10nW", "1nW", "100pW", "10pW", "1pW"],
}
CAPACITANCE_UNITS = {"ff", "pf"}
OPERATORS = {"+", "-", "*", "/"}


# SYNTAX
# The package's parser takes the semicolon after an attribute as optional,
# as OpenSTA and Yosys do, so its lexer is walked once more with the
# terminator required.
class Tokens:
    def __init__(self, text):
        self.line = 1
        self.lexer = LibertyLexer()
        self.stream = tokenize(self.characters(text), self.lexer)
        self.stream.advance()

    def characters(self, text):
        for character in text:
            if character == "\n":
                self.line += 1
            yield character

    @property
    def current(self):
        return self.stream.current_token_str()

    def take(self):
        return self.stream.take_str()


def statement(tokens, faults):
    line = tokens.line
    name = tokens.take()
    if name is None or name in "{}();:,":
        raise SyntaxError(f"line {line}: statement expected, found {name!r}")

    if tokens.current == "(":
        tokens.lexer.disable_terminal_char(":")
        tokens.take()
        while tokens.current not in (")", None):
            tokens.take()
        tokens.lexer.enable_terminal_char(":")
        if tokens.take() is None:
            raise SyntaxError(f"line {line}: {name} has no closing parenthesis")
        if tokens.current == "{":
            tokens.take()
            while tokens.current not in ("}", None):
                statement(tokens, faults)
            if tokens.take() is None:
                raise SyntaxError(f"line {line}: group {name} is not closed")
            if tokens.current == ";":
                faults.append(f"line {tokens.line}: semicolon after group {name}")
                tokens.take()
        elif tokens.current == ";":
            tokens.take()
        else:
            faults.append(f"line {line}: {name} (...) has no semicolon")
    elif tokens.current == ":":
        tokens.take()
        tokens.take()
        while tokens.current in OPERATORS:
            tokens.take()
            tokens.take()
        if tokens.current == ";":
            tokens.take()
        else:
            faults.append(f"line {line}: attribute {name} has no semicolon")
    else:
        raise SyntaxError(f"line {line}: {name} is followed by {tokens.current!r}")


def syntax_faults(text):
    faults = []
    tokens = Tokens(text)
    try:
        while tokens.current is not None:
            statement(tokens, faults)
    except SyntaxError as error:
        faults.append(str(error))
    return faults


# CONTENT
def text_of(value):
    if isinstance(value, EscapedString):
        return value.value
    if isinstance(value, WithUnit):
        return f"{value.value:g}{value.unit}"
    return str(value)


def signal_pins(cell):
    for pin in cell.get_groups("pin"):
        yield pin
    for bus in cell.get_groups("bus"):
        for pin in bus.get_groups("pin"):
            yield pin


def content_faults(library, power, ground):
    faults = []
    for name, allowed in UNITS.items():
        value = text_of(library[name]) if name in library else None
        if value not in allowed:
            faults.append(f"{name} {value} is none of {', '.join(allowed)}")
    load_unit = [[text_of(value) for value in values] for values in library.get_attributes("capacitive_load_unit")]
    if len(load_unit) != 1 or len(load_unit[0]) != 2 or load_unit[0][1] not in CAPACITANCE_UNITS:
        faults.append(f"capacitive_load_unit {' '.join(','.join(values) for values in load_unit)} is not in ff or pf")

    voltages = {}
    for voltage_map in library.get_attributes("voltage_map"):
        voltages[text_of(voltage_map[0])] = voltage_map[1]

    cells = library.get_groups("cell")
    if len(cells) != 1:
        faults.append(f"{len(cells)} cells, expected one")
        return faults
    cell = cells[0]

    supplies = {}
    for pg_pin in cell.get_groups("pg_pin"):
        name = text_of(pg_pin.args[0])
        kind = text_of(pg_pin["pg_type"])
        supplies[name] = kind
        if kind not in ("primary_power", "primary_ground"):
            faults.append(f"pg_pin {name} has pg_type {kind}")
        if text_of(pg_pin["voltage_name"]) not in voltages:
            faults.append(f"pg_pin {name} names voltage {text_of(pg_pin['voltage_name'])}, not in a voltage_map")
    for name in power:
        if supplies.get(name) != "primary_power":
            faults.append(f"{name} is not a pg_pin of type primary_power")
    for name in ground:
        if supplies.get(name) != "primary_ground":
            faults.append(f"{name} is not a pg_pin of type primary_ground")
    if "primary_power" not in supplies.values() or "primary_ground" not in supplies.values():
        faults.append("no primary_power and primary_ground pg_pin pair")

    unrelated = []
    count = 0
    for pin in signal_pins(cell):
        count += 1
        name = text_of(pin.args[0])
        if name in supplies or name in power or name in ground:
            faults.append(f"supply {name} is a signal pin")
            continue
        related_power = text_of(pin["related_power_pin"]) if "related_power_pin" in pin else None
        related_ground = text_of(pin["related_ground_pin"]) if "related_ground_pin" in pin else None
        if supplies.get(related_power) != "primary_power" or supplies.get(related_ground) != "primary_ground":
            unrelated.append(name)
    if unrelated:
        faults.append(f"{len(unrelated)} of {count} signal pins without related pg_pins ({', '.join(unrelated[:5])}{' ...' if len(unrelated) > 5 else ''})")
    return faults


def faults_of(text, power, ground):
    faults = syntax_faults(text)
    parser = LibertyParser()
    parser.strict = True
    try:
        library = parser.parse_liberty(text)
    except Exception as error:
        return faults + [f"liberty-parser: {error}"]
    return faults + content_faults(library, power, ground)


def check(path, power, ground):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        return [f"cannot be read, {error.strerror}"]
    return faults_of(text, power, ground)


# FIX
def fix(text, power, ground):
    if len(power) != 1 or len(ground) != 1:
        sys.exit(f"liberty_fix: one power and one ground supply expected, got {power} and {ground}")
    lines = text.split("\n")
    voltage = None
    fixed = []
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1

        # unterminated attributes
        if re.fullmatch(r"\s*\w+\s*:\s*[^;{}]*[^;{}\s]\s*", line):
            line = line.rstrip() + ";"
        elif re.fullmatch(r"\s*\w+\s*\([^;{}]*\)\s*", line):
            line = line.rstrip() + ";"

        line = re.sub(r"^(\s*capacitive_load_unit\s*\(\s*1\s*,\s*)pF(\s*\))", r"\1pf\2", line)
        line = re.sub(r'^(\s*voltage_unit\s*:\s*"1)v(")', r"\1V\2", line)

        match = re.fullmatch(r"(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;", line)
        if match:
            voltage = match.group(2)
            fixed.append(line)
            fixed.append(f"{match.group(1)}voltage_map ({power[0]}, {voltage});")
            fixed.append(f"{match.group(1)}voltage_map ({ground[0]}, 0.00);")
            continue

        match = re.fullmatch(r'(\s*)pin\("([^"]+)"\) \{', line)
        if match and match.group(2) in power + ground:
            indent, name = match.groups()
            body = []
            while lines[index] != f"{indent}}}":
                body.append(lines[index].strip())
                index += 1
            index += 1
            if sorted(body) != ["capacitance : 0.0000;", "direction : input;"]:
                sys.exit(f"liberty_fix: supply {name} carries more than a direction: {body}")
            kind = "primary_power" if name in power else "primary_ground"
            fixed.append(f'{indent}pg_pin("{name}") {{')
            fixed.append(f'{indent}  voltage_name : "{name}";')
            fixed.append(f"{indent}  pg_type : {kind};")
            fixed.append(f"{indent}}}")
            continue

        fixed.append(line)
        if match:
            direction = lines[index]
            if not re.fullmatch(r"\s*direction\s*:\s*\w+\s*;", direction):
                sys.exit(f"liberty_fix: pin {match.group(2)} does not begin with its direction")
            fixed.append(direction)
            indent = re.match(r"\s*", direction).group(0)
            fixed.append(f'{indent}related_power_pin : "{power[0]}";')
            fixed.append(f'{indent}related_ground_pin : "{ground[0]}";')
            index += 1

    if voltage is None:
        sys.exit("liberty_fix: no nom_voltage to give the voltage_map")
    return "\n".join(fixed)


def timing_groups(text):
    library = LibertyParser().parse_liberty(text)
    cell = library.get_groups("cell")[0]
    return {text_of(pin.args[0]): [str(group) for group in pin.groups] for pin in signal_pins(cell)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["fix", "check"])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--power", nargs="+", default=[])
    parser.add_argument("--ground", nargs="+", default=[])
    arguments = parser.parse_args()

    if arguments.command == "fix":
        if len(arguments.files) != 2:
            sys.exit("liberty_fix: fix takes the written model and the file to write")
        written, output = arguments.files
        with open(written) as source:
            text = source.read()
        fixed = fix(text, arguments.power, arguments.ground)
        faults = faults_of(fixed, arguments.power, arguments.ground)
        # The rewrite touches supplies, units and terminators only, so every
        # pin's timing groups must read back exactly as written.
        if not faults:
            written_timing = timing_groups(text)
            for name in arguments.power + arguments.ground:
                written_timing.pop(name, None)
            if timing_groups(fixed) != written_timing:
                faults.append("timing groups differ from the written model")
        for fault in faults:
            print(f"  {output}: {fault}")
        if faults:
            sys.exit(f"liberty_fix: {output} not written, {len(faults)} faults")
        with open(output, "w") as target:
            target.write(fixed)
        mended = syntax_faults(text)
        print(f"liberty_fix: {output} written, supplies {' '.join(arguments.power + arguments.ground)} as pg_pin, {len(mended)} unterminated statements closed")
        for fault in mended:
            print(f"  {written}: {fault}")
        return

    failed = 0
    for path in arguments.files:
        faults = check(path, arguments.power, arguments.ground)
        for fault in faults[:20]:
            print(f"  {path}: {fault}")
        if len(faults) > 20:
            print(f"  {path}: {len(faults) - 20} more")
        print(f"liberty_fix: {path}, {len(faults)} faults")
        failed += bool(faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
