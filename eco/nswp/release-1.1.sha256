92d6cf364a6dda4d0ca061aae25abe09c45869efb66264bb96400f6015f2ba49  release-1.1/synth.v
61d65ff18207e880a6503256690bcfcafdd4043175bfde7e58c447e1469f4784  release-1.1/final.def
