import hashlib
import pathlib
import sys


def section(path, name):
    lines = []
    inside = False
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("# ") and line[2:].isupper():
            inside = line[2:].strip() == name
        elif inside:
            lines.append(line)
    if not lines:
        sys.exit(f"digest: no section {name} in {path}")
    return "\n".join(lines).encode()


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for argument in sys.argv[2:]:
        # NAME=value is a make setting that a stage depends on, taken as it is.
        if "=" in argument:
            digest.update(argument.encode() + b"\0")
            continue
        path, _, name = argument.partition(":")
        text = section(path, name.replace("_", " ")) if name else pathlib.Path(path).read_bytes()
        digest.update(argument.encode() + b"\0" + hashlib.sha256(text).digest())
    # The stamp is rewritten only when the digest changes, so make reruns a stage on content, not on dates.
    value = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != value:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value)


if __name__ == "__main__":
    main()
