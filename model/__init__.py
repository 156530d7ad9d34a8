"""Mossbunker-MLSD reference model"""
