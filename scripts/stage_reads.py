#!/usr/bin/env python3
# Files that a stage's scripts read

import argparse
import os
import re
import sys

# A source command stands first on a line, after a semicolon or an open bracket, or first in a braced body
COMMAND = re.compile(r"(?:^|;|\[|(?<!\S)\{)\s*source\s+")


class Unresolved(Exception):
    pass


def evaluate(text, script, variables, env):
    # Resolve the few forms the flow uses to name a file: $name, $::env(NAME), [info script], [file ...]
    text = text.strip()
    while True:
        inner = re.search(r"\[([^\[\]]*)\]", text)
        if not inner:
            break
        text = text[:inner.start()] + command_value(inner.group(1), script, variables, env) + text[inner.end():]

    def substitute(match):
        name = match.group(1) or match.group(2)
        if name.startswith("::env(") and name.endswith(")"):
            key = name[6:-1]
            if key not in env:
                raise Unresolved(f"${name} is not given with --env")
            return env[key]
        name = name.lstrip(":")
        if name not in variables:
            raise Unresolved(f"${name} is not set before it is read")
        return variables[name]

    text = re.sub(r"\$\{([\w:()]+)\}|\$((?:::)?[\w]+(?:\([\w]+\))?)", substitute, text)
    if re.search(r"[\[\]$\"{}\\]", text):
        raise Unresolved(f"'{text}' is not a plain path")
    return text


def command_value(command, script, variables, env):
    words = command.split()
    if words == ["info", "script"]:
        return script
    if len(words) >= 3 and words[0] == "file":
        arguments = [evaluate(word, script, variables, env) for word in words[2:]]
        if words[1] == "dirname" and len(arguments) == 1:
            return os.path.dirname(arguments[0])
        if words[1] == "normalize" and len(arguments) == 1:
            return os.path.normpath(os.path.abspath(arguments[0]))
        if words[1] == "join":
            return os.path.join(*arguments)
    raise Unresolved(f"[{command}] is not a form that names a file here")


def command_text(text):
    # Take a command's arguments up to its end: a semicolon, or a bracket or brace that closes outside it
    depth = 0
    for position, character in enumerate(text):
        if character == "[":
            depth += 1
        elif character == "]":
            if depth == 0:
                return text[:position]
            depth -= 1
        elif depth == 0 and character in ";}":
            return text[:position]
    return text


def split_words(text):
    # Split a command's arguments, keeping bracketed commands whole
    words = []
    depth = 0
    start = None
    for position, character in enumerate(text):
        if start is None and not character.isspace():
            start = position
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if start is not None and depth == 0 and (character.isspace() or position == len(text) - 1):
            end = position if character.isspace() else position + 1
            words.append(text[start:end])
            start = None
    return words


def read_script(path, variables, env, found, chain):
    # Follow every source command of one file, and the files that those source in turn
    found.append(path)
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        code = line.strip()
        if not code or code.startswith("#"):
            continue
        assigned = re.match(r"set\s+(\w+)\s+(\[.*\])\s*$", code)
        if assigned and "info script" in assigned.group(2):
            try:
                variables[assigned.group(1)] = evaluate(assigned.group(2), path, variables, env)
            except Unresolved as error:
                raise Unresolved(f"{path}:{number}: {error}")
        if code.startswith("proc "):
            continue
        for match in COMMAND.finditer(code):
            words = split_words(command_text(code[match.end():]).strip())
            if len(words) != 1:
                raise Unresolved(f"{path}:{number}: source with {len(words)} arguments: {code}")
            try:
                target = evaluate(words[0], path, variables, env)
            except Unresolved as error:
                raise Unresolved(f"{path}:{number}: {error}")
            if target == "":
                # An empty setting reads no file: the flow guards each such source with a test of the value
                continue
            target = os.path.relpath(os.path.normpath(os.path.abspath(target)))
            if not os.path.isfile(target):
                raise Unresolved(f"{path}:{number}: sourced file {target} does not exist")
            if target in chain:
                raise Unresolved(f"{path}:{number}: {target} sources itself through {' -> '.join(chain)}")
            if target not in found:
                read_script(target, variables, env, found, chain + [target])


def main():
    parser = argparse.ArgumentParser(description="Print each script and every file that it sources, in turn.")
    parser.add_argument("scripts", nargs="+", help="Tcl scripts that a stage runs or reads")
    parser.add_argument("--env", action="append", default=[], metavar="NAME=VALUE",
                        help="environment value that a script reads as $::env(NAME)")
    options = parser.parse_args()

    env = {}
    for setting in options.env:
        name, equals, value = setting.partition("=")
        if not equals:
            parser.error(f"--env {setting} is not NAME=VALUE")
        env[name] = value

    found = []
    try:
        for script in options.scripts:
            script = os.path.relpath(script)
            if not os.path.isfile(script):
                raise Unresolved(f"script {script} does not exist")
            if script not in found:
                read_script(script, {}, env, found, [script])
    except (Unresolved, OSError) as error:
        print(f"stage reads: FAIL, {error}", file=sys.stderr)
        return 1
    print("\n".join(sorted(found)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
