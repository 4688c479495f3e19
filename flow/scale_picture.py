# Scales a picture to a width (klayout -zz -r flow/scale_picture.py -rd src=A.png -rd dst=B.png -rd width=560)
image = pya.QImage(src)
image.scaledToWidth(int(width), pya.Qt.SmoothTransformation).save(dst)
