"""Copy a folder of DRC report databases with one marker more in the first of them."""

import os
import shutil
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    os.makedirs(target, exist_ok=True)
    names = sorted(name for name in os.listdir(source) if name.endswith(".lyrdb"))
    for name in names:
        shutil.copy(os.path.join(source, name), os.path.join(target, name))
    path = os.path.join(target, names[0])
    text = open(path).read()
    marker = (" <item>\n  <category>'M1.b'</category>\n  <cell>cuanza_chip</cell>\n  <multiplicity>1</multiplicity>\n"
              "  <values>\n   <value>edge-pair: (1000,1000;1000,1001)|(1000.1,1000;1000.1,1001)</value>\n  </values>\n </item>\n")
    if "</items>" not in text:
        sys.exit("no item list in %s" % path)
    open(path, "w").write(text.replace("</items>", marker + "</items>", 1))


if __name__ == "__main__":
    main()
