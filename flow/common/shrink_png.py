import pya

# source and target are given by -rd on the command line. An 8-bit palette keeps the picture of a
# routed block to a few hundred kilobytes.
image = pya.QImage(source)
if image.isNull():
    raise SystemExit(f"cannot read {source}")
if not image.convertToFormat(pya.QImage.Format_Indexed8).save(target, "PNG"):
    raise SystemExit(f"cannot write {target}")
