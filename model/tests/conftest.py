import os
import sys

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(MODEL)
sys.path.insert(0, MODEL)
sys.path.insert(0, os.path.join(ROOT, "scripts"))
