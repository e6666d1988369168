"""Feedback core reference model"""

from .bbfb_model import *  # noqa: F401,F403
